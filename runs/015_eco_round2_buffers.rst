ECO round 2's fanout buffers, traced on run 26
==============================================

In runs 24, 25 and 26 the second ECO round takes the flow's extracted slow
setup from +0.218 to -0.367 ns, and the sizing-only third round wins it back
to +0.067 ns (runs: *Run 26 and release 1.0*). Its cause was traced on run
26's databases after the release. The flow of the release is unchanged;
what follows is trials in copies of run 26's build folder.

The buffers
-----------

``repair_design`` in round 2 (margins of 5%) found 2 fanout and 5
capacitance violations on run 26's round-1 database and inserted 5 buffers
in 7 nets. Comparing the instances of ``5_3_eco.odb`` and ``5_4_eco.odb``
gives them, with their places (database units, 1000 a micron) and loads:

.. code-block:: text

   fanout32053 sg13g2_buf_1 loc 952320 30240   in xfer_write_data[16] out net32044 -> 8 iterms
   fanout32052 sg13g2_buf_1 loc 634560 423360  in net32044            out net32043 -> 9 iterms
   wire32051   sg13g2_buf_8 loc 636480 790020  in net31898            out net32042 -> 6 iterms
   fanout32050 sg13g2_buf_1 loc 432480 1765260 in net29583            out net32041 -> 10 iterms
   fanout32049 sg13g2_buf_1 loc 343200 2173500 in net32041            out net32040 -> 9 iterms

``net29583`` is the output of ``fanout29592``, the buffer behind
``u_llr/window_source_valid``. The new chain starts at ``fanout32050``
(432.5, 1765.3 um), south of the north-west SRAM stack, and its second
buffer ``fanout32049`` stands at (343.2, 2173.5 um), in the LLR channel
between ``u_llr_ram1`` (y = 2026.0 to 2144.8 um) and ``u_llr_ram0`` (from
y = 2224.8 um). The net between them has to go round ``u_hist_ram`` and
``u_llr_ram1``, which span x = 130.5 to 727.0 and 915.0 um, while the
placement estimate that repair and the setup pass time it on is a straight
Steiner tree over them. Routed, the ``sg13g2_buf_1`` drove the detour, and
the register-port read path ``window_source_valid`` to
``u_cfg_regs/mem_rdata`` lost 0.585 ns.

Trials on run 26's round-1 database
-----------------------------------

Round 2 was run again in copies of the build folder, with cells barred from
the round by ``set_dont_use`` ahead of ``repair_design`` (a local change of
``flow/scripts/eco.tcl`` that reads ``ECO_DONT_USE``; not committed), on 6
threads:

.. list-table:: Flow's extracted slow setup after ECO round 2 (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Round 2
     - Fanout buffers chosen
     - Slow setup WNS
   * - as released (run 26)
     - ``sg13g2_buf_1``
     - -0.367
   * - ``sg13g2_buf_1`` barred
     - ``sg13g2_buf_2``, same places
     - +0.213
   * - ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred
     - ``sg13g2_dlygate4sd3_1`` (a delay cell) on the same chain
     - -0.340

With both small buffers barred, ``repair_design`` took the hold delay cell as
the cheapest buffer, and the chain then cost 3.3 ns
(``fanout32050`` 1.796 ns, ``fanout32049`` 1.539 ns). So the choice of
buffer decides the loss, and the estimate that should have caught it cannot:
neither variant is a fix at the cause.

The first trial was carried on with the sizing-only round, the final stage,
the views and ``make signoff`` in a further copy of run 26's build folder
(every file touched to one time, so that make resumed after round 2):

.. code-block:: text

   round 3, after the ECO, extracted
     slow: setup WNS 0.217 ns, TNS 0.00 ns, hold WNS 0.191 ns, TNS 0.00 ns
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pass setup/func/slow_1p08V_125C 0.21744 ns (at least 0), u_llr/window_source_valid$_DFFE_PN0P_/Q to u_cfg_regs/mem_rdata[7]$_DFF_PN0_/D
   ok   utilization  52.5% of the core (53% at most, on the final design)
   all sign-off checks passed

Sign-off's setup slack rose from +0.067 to +0.217 ns on the same path, and
hold (+0.054 ns fast), cells (99,859 placed), utilization, IR drop, power
and clock slew stayed within rounding of run 26's. Like run 25, this is a
resumed run, not one from an empty build folder.

What this leaves
----------------

The loss comes from fanout buffers that round 2 times on placement
estimates blind to the SRAMs' detour, and from the weak buffer that the
resizer picks for them. Barring ``sg13g2_buf_1`` from the round gave
+0.217 ns at sign-off on this layout, but the third trial shows that the
next cheapest cell can be worse, so a cell ban only moves the problem. A fix
at the cause times the nets that a round changes on their global route (or
re-times them after the round's incremental route and repairs again before
detailed routing), and keeps delay cells out of fanout repair. Neither is in
the flow yet; either needs a full run from an empty build folder, which this
record does not have.
