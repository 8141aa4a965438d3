Hand-off readback on run 12
===========================

Run 12 r1 is the final database that sign-off judged in full at f807810
(runs: *Run 12 routed*), with the views that ``make handoff`` wrote from it.
Those views were read back as the chip will read them, with the readback of 53d5af9 and
the clock report of ef277c5, in a copy of the build folder with sign-off's
output of that run as ``READBACK_SIGNOFF``.

::

   make readback-lef-bad handoff-check clock-report DEMOD_BUILD=build/run12_r1 \
     READBACK_SIGNOFF=build/signoff/demod

The LEF, the netlist and the GDS read back as intended. The Liberty views did
not: they had been timed with no wires at all. ``flow/scripts/views.tcl`` now
reads its extracted parasitics back (55b9712), and with views written that
way the readback still fails its 20 ps, for reasons that lie in the timing
model itself.

LEF, netlist and GDS
--------------------

``make readback-lef`` reads ``views/demod.lef`` in openroad. All 222 signal
pins lie at their places in ``demod.pins``, on their layers and edges and in
order, the supply is 19 ``VDD`` and 20 ``VSS`` straps on TopMetal1, and
Metal1 to Metal5 and TopMetal1 are obstructed with nothing on TopMetal2. The
obstructions end at x = 1465.44 um, the east edge of the core, which leaves
a 10.08 um strip of the outline free. ``make readback-lef-bad`` swaps the
names of ``s_sym_tdata[0]`` and ``s_sym_tdata[1]`` in a copy and fails, as it
must::

   FAIL pins         west group from s_sym_tdata[0], 34 pins on Metal3, 2 off their place, edge or layer (s_sym_tdata[0] on Metal3 at 0.360, 162.120, s_sym_tdata[1] on Metal3 at 0.360, 160.020)
   FAIL order        120 pins on the west edge, 2 out of the pin file's order (s_sym_tdata[1], s_sym_tdata[0])
   LEF READBACK FAIL: 2 items

The netlist is not simulated again. ``views/demod.v`` is byte for byte the
``layout/final.v`` that sign-off's ``gatesim`` simulated, and sign-off's record
holds the digest of our ``6_final.odb``::

   ok   signoff      build/signoff/demod judged build/run12_r1/6_final.odb (verdict OPEN), the same file as build/run12_r1/6_final.odb
   ok   netlist      gatesim: 12 of 12 bench runs on it pass (passes from seed1, seed2, seed3, ones)
   ok   gds          build/run12_r1/views/demod.gds is the GDS that sign-off judged (drc pass, lvs pass)

Liberty
-------

Each corner's view is timed as the macro of a top that connects every port
to a top port (``tests/cases/readback/demod_top.v``), under the project's SDC.
With no register at the top, ``at_mean_arrival`` counts the budgets from the
clock edge at the top port, so each clock pin of the block gets the arrival of
sign-off's budget reference register, negated, as its latency: the late
arrival in the slow session (``clk_core`` 2.6017 ns at
``u_seq/replica_symbol[81]``) and the early one in the fast session. Each
budgeted port's slack at the top is compared with the flat slack of that port
in a session that reads sign-off's own layout and parasitics.

The flat session's first version read sign-off's SPEF into our
``6_final.odb`` and came out up to 36 ps off sign-off's lines, with another
reference register. Sign-off times a flattened copy of the database whose net
names drop the escaped slashes of the kept modules, so the clock nets under
them were read with no parasitics. Reading sign-off's ``layout/final.odb``
instead gives sign-off's figure to 0.1 ps at every port it lists::

   ok flat reference against sign-off's lines: 158 ports listed, largest difference 0.0001 ns

The views as delivered were far off, and in both directions:

.. list-table:: View minus sign-off (ns), run 12 r1 as delivered
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, fast
   * - ``s_sym_tdata``, ``s_own_tdata``
     - -0.590 to -0.404
     - +0.405 to +0.466
   * - ``m_llr_tdata``, ``m_llr_tuser``
     - +2.169 to +3.927
     - -0.734 to -0.291
   * - ``s_sym_tready``, ``s_own_tready``
     - +1.017, +0.991
     - -0.431, -0.425
   * - register port
     - +0.010 to +0.390
     - -0.109 to +0.036

The slow view gave ``m_llr_tdata[26]`` +3.364 ns where sign-off has -0.563,
and the fast view gave ``s_sym_tready`` a hold miss of -0.259 ns where
sign-off has +0.172. ``views.tcl`` extracted the parasitics and wrote the SPEF
but never read it, and ``extract_parasitics`` alone does not reach the timer.
The same steps in a session of their own report::

   Found 103041 unannotated drivers.

and time ``m_llr_tdata[26]`` at 3.12 ns, the slow view's arc under the 5%
derate. The view's clock tree paths, 1.50 to 2.05 ns for ``clk_core``, are a
tree without wires beside the 2.18 to 2.72 ns that the clock report measures.

55b9712 reads the SPEF back before the model is written, and scales the
capacitance as sign-off does for its corners (sign-off's SPEF files hold the
nominal extraction under ``*C_UNIT 1.12 PF`` at the slow corner and
``0.88 PF`` at the fast one). Views written so from the same database, in a
scratch folder, read:

.. list-table:: View minus sign-off (ns), run 12 r1, views of 55b9712
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, fast
   * - ``clk_core`` inputs
     - +0.161 to +0.263
     - +0.068 to +0.082
   * - ``clk_cfg`` inputs
     - +0.027 to +0.043
     - +0.016 to +0.022
   * - ``s_sym_tready``, ``s_own_tready``, register port outputs
     - -0.050 to -0.048
     - +0.016
   * - ``m_llr_*`` outputs
     - -0.067 to -0.035
     - +0.281 to +0.715

::

   LIBERTY READBACK FAIL: 200 ports, 200 failed items, largest difference +0.2631 ns (0.020 allowed)
   LIBERTY READBACK FAIL: 200 ports, 133 failed items, largest difference +0.7145 ns (0.020 allowed)

What is left has three causes.

- ``write_timing_model`` leaves ``set_timing_derate`` out. A model written at
  the readback top with and without 5% derates was the same to the last
  digit. The top's derates stretch the view's delay arcs, so the outputs come
  out right, but the setup and hold arcs of the inputs miss the block's 5% of
  data path and clock tree. With the derates set to 1.0 after the SDC on both
  sides (a scratch copy of the two scripts), every input agreed within
  0.011 ns at the slow corner and 0.005 ns at the fast one.
- The outputs of one flip-flop read 0.046 ns long at the slow corner and
  0.017 ns at the fast one, also without derates. This fits sign-off's note
  that ``write_timing_model`` counts the clock port's driver into every arc.
  ``set_input_transition`` and ``set_drive`` do not take the driver off again
  (a model written after each was unchanged), and the SDC must keep the driver
  on the clocks for sign-off.
- A view has one arc per output, its longest path. The LLR outputs have
  shorter paths through the word multiplexer, so their hold reads up to
  0.715 ns optimistic. Outputs straight from flip-flops would have a single
  path.

The integration notes give the chip these margins and take the LLR output
hold from sign-off.

Clock report
------------

``make clock-report`` extracted ``6_final.spef`` with ``extract.tcl`` in
3.5 minutes and timed each corner in about 3 minutes:

.. list-table:: Run 12 r1, flow's extraction (nominal RC)
   :header-rows: 1

   * - Clock
     - Corner
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ``clk_core``
     - slow
     - 2.175
     - 2.409
     - 2.723
     - 0.548
   * - ``clk_core``
     - fast
     - 1.063
     - 1.177
     - 1.434
     - 0.370
   * - ``clk_cfg``
     - slow
     - 0.438
     - 0.449
     - 0.459
     - 0.022
   * - ``clk_cfg``
     - fast
     - 0.187
     - 0.201
     - 0.210
     - 0.023

The 208 ``clk_core`` and 80 ``clk_cfg`` port registers are the ones that
sign-off's ``clocks`` check counts. Their means lie within 0.05 ns of the
clock's mean at both corners for every interface. Sign-off's means, at its
scaled capacitance, are 2.478 ns for ``clk_core`` and 0.457 ns for
``clk_cfg`` at the slow corner.

Not read back
-------------

The SPEF and SDC views were not read at the top, which takes sign-off's
parasitics and the project's SDC instead. Shift mode has no Liberty view, and
the scan ports and resets have no budget, only ``set_max_delay`` bounds, so
they are left out of the comparison. The GDS was compared with the file
sign-off judged, not opened. The corrected views were written in a scratch
folder from run 12 r1's database. The views of the signed-off run will be the
first delivered from 55b9712, and ``make handoff-check`` on them is still to
be run.
