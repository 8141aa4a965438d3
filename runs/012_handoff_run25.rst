Hand-off views of run 25
========================

``make handoff`` wrote the views from run 25's final database as part of its
``make signoff`` (runs: *The north-west corridor and run 22*). From 843f715
the Liberty models are written from a copy of the functional SDC without its
``set_driving_cell`` line, because ``write_timing_model`` counts a port's
driving cell into every arc. On one ``sg13g2_dfrbp_1`` at the slow corner
the clock port's ``sg13g2_buf_4`` added 20 ps to clock-to-output in
``sta``, and neither ``set_drive 0`` nor ``set_input_transition 0`` after it
took that away. The views were read back in the same build folder with
sign-off's output of run 25 as ``READBACK_SIGNOFF``::

   make handoff-check
   make clock-report final-image readback-lef-bad

LEF, netlist and GDS
--------------------

The LEF reads back as intended. All 222 signal pins lie at their places in
the pin file, in order, on the west and south edges. ``VDD`` has 19 and
``VSS`` 20 full-height TopMetal1 straps, Metal1 to Metal5 and TopMetal1 are
obstructed up to x = 1466.07 um, and nothing is on TopMetal2. The netlist
and the GDS are the files that sign-off judged::

   ok   signoff      build/signoff/demod judged build/demod/6_final.odb (verdict PASS), the same file as build/demod/6_final.odb
   ok   netlist      build/demod/views/demod.v is the netlist of sign-off's gate-level bench (build/signoff/demod/layout/final.v)
   ok   netlist      gatesim: 12 of 12 bench runs on it pass (passes from seed1, seed2, seed3, ones)
   ok   gds          build/demod/views/demod.gds is the GDS that sign-off judged (drc pass, lvs pass)

``make readback-lef-bad``, which swaps ``s_sym_tdata[0]`` and
``s_sym_tdata[1]`` in a copy of the LEF, failed as it must::

   FAIL pins         west group from s_sym_tdata[0], 34 pins on Metal3, 2 off their place, edge or layer (s_sym_tdata[0] on Metal3 at 0.360, 162.120, s_sym_tdata[1] on Metal3 at 0.360, 160.020)
   FAIL order        120 pins on the west edge, 2 out of the pin file's order (s_sym_tdata[1], s_sym_tdata[0])
   LEF READBACK FAIL: 2 items

Liberty
-------

Each corner's view is timed as the macro of a small top under the project's
SDC and set beside the flat slack of each budgeted port. Both corners fail
the 20 ps tolerance:

.. list-table:: Liberty readback, run 25 (view slack minus flat slack)
   :header-rows: 1

   * - Interface
     - Slow, setup (ns)
     - Fast, hold (ns)
   * - symbol inputs
     - -0.027 to +0.033
     - +0.116 to +0.129
   * - own-symbol inputs
     - -0.033 to +0.051
     - +0.113 to +0.127
   * - register port inputs
     - -0.047 to +0.050
     - +0.038 to +0.064
   * - LLR outputs
     - +0.137 to +0.149
     - -0.036 to -0.033
   * - register port outputs
     - +0.046 to +0.051
     - -0.013 to -0.012

::

   LIBERTY READBACK FAIL: 200 ports, 166 failed items, largest difference +0.1486 ns (0.020 allowed)
   LIBERTY READBACK FAIL: 200 ports, 167 failed items, largest difference +0.1287 ns (0.020 allowed)

Without the driving cell the slow inputs now lie within 0.05 ns, against up
to 0.26 ns on run 12. The LLR outputs stay 0.14 to 0.15 ns optimistic at the
slow corner, which is the 5% late derate over their clock-to-output path of
about 3 ns that the model leaves out, and the fast inputs' hold 0.11 to
0.13 ns optimistic. A positive difference means that the view promises more
slack than the block has, so the *Integration notes* give the chip these
margins.

The readback's own flat reference also missed sign-off's line for one port,
``s_sym_tvalid``: 1.775 against 1.834 ns at the slow corner and 0.177
against 0.299 ns at the fast one. Every other port that sign-off lists
agrees within 0.1 ps (on run 22 the largest difference was 0.017 ns). Its
cause was not traced.

Not read back: the SPEF views (the Liberty readback uses sign-off's own
parasitics), the SDC views (the top reads the project's constraints), a
``shift`` view (none is written), and the scan and reset ports, which have
no budget.
