Liberty views that match the flat block
=======================================

Run 25's Liberty readback failed both views (runs: *Hand-off views of run
25*): the slow view read the ``clk_core`` outputs up to 0.149 ns optimistic
and the fast view read the input holds up to 0.129 ns optimistic, against
the 20 ps allowed. The flat reference also differed from sign-off's own
figure at ``s_sym_tvalid``. The paths of both sessions were read one by one
on run 25's final database; four causes came out, and each has its change.

Causes
------

1. **The output load in the model.** ``write_timing_model`` measures each
   clock-to-output arc with the SDC's ``set_load 0.010`` still in the delay,
   and then adds the chip's load on top. ``m_llr_tdata[0]`` read 3.334 ns at
   1 fF in run 25's slow view and 3.284 ns in a model written without the
   ``set_load`` line, on the same database and SPEF. The views are now
   written from a copy of the functional SDC without ``set_driving_cell``
   and without ``set_load`` (``views.tcl``; each must be found exactly once).

2. **Check arcs without the block's variation.** OpenSTA's model writer sets
   the SDC's derating factors aside while it measures (``MakeTimingModel``
   moves them out of the SDC), so every arc of the view is nominal. A delay
   arc takes the chip's derates like any cell's. A setup or hold arc is data
   delay minus clock latency plus the register's margin, and the late and
   early derates act on the two terms in opposite directions, which no
   derate on the arc can give. A new session, ``view_margins.tcl``,
   recomputes each input arc as the model writer does (an input delay of 0
   on the port, the worst margin over the registers it reaches):

   - first with the derates set to 1.0, which must give the model's values
     within 2 ps or the session stops (all 214 arcs of each view gave them
     exactly);
   - then with the SDC's 5% derates;
   - then also with the SDC's ``sg13g2_buf_4`` on the inputs, because a
     scalar check cannot follow the input slew and the input buffers are
     slower on the driven edge (-0.029 to +0.032 ns at the slow corner). The
     driving cell's own delay, which is the chip's, is taken out again: up
     to the first pin of the worst path the arrival on the ideal edge is
     used.

   These last values replace the model's in ``demod_CORNER.lib``. On run 25
   they add up to 0.261 ns to a slow arc (``m_llr_tready`` setup) and up to
   0.109 ns to a fast one. ``make view-margins-bad`` moves one setup value of
   ``s_sym_tdata[27]`` by 10 ps in a copy of the slow model and fails as it
   must::

      s_sym_tdata[27]  clk_core setup rise  -1.55389  -1.56389  -1.42631  -1.40744  +0.1465  FAIL: nominal differs
      VIEW MARGINS FAIL: 214 arcs, 1 failed items, at most +0.2605 ns added

3. **The clock port's driving cell in the reference arrival.** Each budget
   counts from the clock at a reference register. The flat session's arrival
   there (2.6705 ns late at the slow corner) runs from the SDC's driving cell
   on ``clk_core``, which adds 0.152 ns at the port and slows the first
   buffer by 0.044 ns. The view's arcs start from an ideal edge at its clock
   pin. The readback now times the reference registers a second time with
   the copy of the SDC that has no driving cell (``READBACK_EDGE=ideal``,
   2.4740 ns late and 2.2384 ns early), and gives the top's clock pin the
   flat arrival less the driving cell's share, early and late apart, as
   ``set_clock_latency -min`` and ``-max``.

4. **The flat reference against sign-off.** Sign-off lists the worst path of
   each endpoint. ``s_sym_tvalid``'s own worst path ends at a register whose
   worst path starts elsewhere, so sign-off lists the port only at another
   endpoint, with more slack (1.834 against 1.775 ns). The flat session now
   marks each input ``own`` or ``shared``. An own input and every output must
   give sign-off's figure; a shared input may not read more slack than
   sign-off's line.

Readback on run 25's database
-----------------------------

The views were written again from run 25's final database with these
scripts, in a copy of its build folder, and read back against run 25's
sign-off output (``views.tcl``, ``view_margins.tcl``, ``readback_flat.tcl``
twice and ``readback_lib.tcl`` for each corner)::

   ok flat reference against sign-off's lines: 152 ports listed, largest difference 0.0000 ns where the path is the endpoint's worst, flat at most +0.0000 ns above sign-off where it is not
   LIBERTY READBACK PASS: 200 ports, 0 failed items, largest difference +0.0010 ns (0.020 allowed)
   ok flat reference against sign-off's lines: 196 ports listed, largest difference 0.0001 ns where the path is the endpoint's worst, flat at most +0.0000 ns above sign-off where it is not
   LIBERTY READBACK PASS: 200 ports, 0 failed items, largest difference -0.0009 ns (0.020 allowed)

.. list-table:: View minus flat slack by interface, run 25's database (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Run 25's views, slow
     - New views, slow
     - New views, fast
   * - symbol inputs (33)
     - -0.027 to +0.033
     - -0.0001 to +0.0002
     - -0.0002 to -0.0000
   * - own symbol inputs (17)
     - -0.033 to +0.051
     - -0.0001 to +0.0001
     - -0.0002 to -0.0000
   * - ``m_llr_tready``
     - +0.070
     - -0.0001
     - -0.0001
   * - register port inputs (46)
     - -0.047 to +0.050
     - -0.0003 to +0.0001
     - -0.0002 to -0.0000
   * - ``s_sym_tready``, ``s_own_tready``
     - +0.147 to +0.148
     - -0.0001 to +0.0001
     - -0.0001
   * - LLR outputs (67)
     - +0.137 to +0.149
     - -0.0001 to +0.0005
     - -0.0003 to +0.0001
   * - register port outputs (34)
     - +0.046 to +0.051
     - +0.0002 to +0.0010
     - -0.0009 to -0.0001

On the way, before causes 1 and 3 were in, the readback read the outputs
0.046 to 0.060 ns pessimistic at the slow corner, and with nominal check
arcs and only cause 3 fixed, the inputs were 0.015 to 0.029 ns optimistic.

What the chip must know
-----------------------

- The setup and hold arcs of the inputs hold the block's own 5% derates and
  assume the edge of an ``sg13g2_buf_4`` driver at the pin. A chip driver
  with a slower edge makes the block's input buffers slower than the view
  says.
- The delay arcs are nominal. The chip applies ``set_timing_derate
  -cell_delay`` at 0.95 and 1.05, as the block's SDC does, and no
  ``-cell_check`` derate, which would count the block's derates twice.
- The clock pins take the chip's tree; the views' ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs give the block's own tree, nominal.
