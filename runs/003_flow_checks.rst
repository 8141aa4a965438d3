Flow checks on bad inputs
=========================

The stages stop on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro and an unconnected supply. Each check was seen to
fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What the stage printed
   * - constraint that matches nothing
     - a misspelled port in the SDC
     - ``[WARNING STA-0366] port 's_sym_valid' not found``, then
       ``constraints name objects that do not exist``
   * - unconstrained endpoint
     - the output delays of ``s_own_tready`` deleted
     - ``check_setup: ... 1 unconstrained endpoint``
   * - illegal macro
     - ``u_own_ram1`` moved onto ``u_own_ram0``
     - ``u_align/u_own_ram1/u_macro overlaps u_align/u_own_ram0/u_macro``
   * - unconnected supply
     - the ``VDD!`` pin of ``u_hist_ram`` taken off its net
     - ``supply pin u_tracker/u_hist_ram/u_macro/VDD! is not on a POWER net``
   * - floorplan check
     - a copy of the placed database with an SRAM moved and rotated, two LLR
       pins swapped and one operand register moved
     - ``FLOORPLAN CHECK FAIL: 8 items``

The last two SRAM and supply cases are ``tests/flow/bad_macro_supply.tcl``,
run on the placed database of run 6.

The supply check found a real fault on its first run: ``check_power_grid``
only follows the shapes of a net, and the repair buffers that placement adds
had their supply pins on no net, so run 6's database held unconnected cells
although its grid check passed::

  supply pin u_rf/place30828/VDD is not on a POWER net
  supply pin u_rf/place30828/VSS is not on a GROUND net

The placement stage now runs ``global_connect`` before its checks, and
``check_supplies`` in the stage scripts fails on any supply pin off its net.
Run 6's figures were made before this fix; the fix adds no cells and moves
none.
