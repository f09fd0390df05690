Twelfth pass: outline at 52% and the scan restitch's tail
==========================================================

This pass lays out the RTL with the four port faults fixed (the same RTL as
the eleventh pass) on the outline that the limits give for the netlist with
both banks of the NCP block store. The floorplan sizes the core from
``CORE_UTILIZATION`` again instead of a fixed row count:

::

    floorplan: standard cells 14496.8 um2, SRAMs 11172.0 um2
    floorplan: die 395.28 x 131.76 um, core 390.96 x 126.36 um
    floorplan: utilization 51.96%

Cause of the eleventh pass's equiv miss
---------------------------------------

The fan-in cones of the 153 differing registers were compared cell by cell
between ``4_place`` and ``5_cts`` of the eleventh pass. Apart from sizing,
Vt swaps and one removed wire buffer, one cell had moved to another net:

::

    rebuffer22081 BUFx6f  A = _001839_  (4_place: QN of u_dil_read.u_return.data_array[7][5]_reg)
    rebuffer22081 BUFx6f  A = _000956_  (5_cts:   QN of u_equalizer.ri3[0][19]_reg)

``data_array[7][5]`` was the last flop of scan chain 14. The placement's
repair had buffered its QN net, and ``rebuffer22081`` drove both the
functional logic of the return buffer and the buffer towards ``scan_out[14]``.
The tree stage's scan restitch took the pin next to the last flop
(``rebuffer22081/A``) as the chain's tail and connected it to the new last
flop, which moved the functional load too. The restitch now takes as tail
the pin nearest the last flop whose path to the port carries no other load
(here ``rebuffer22080/A``), and the traced tails of the other 15 chains are
unchanged. The equivalence check alone on this pass's ``5_cts.odb`` passed
(``signoff run --only equiv``, 54 s).

Flow
----

``make -f flow/flow.mk place`` and then ``gds views`` at
``FLOW_THREADS=12`` on a clean clone of ``150b495`` with an empty build
folder, 09:24 to 14:14 (detailed route 2 h 20 min, peak 42.4 GB). All timing
rests on the SRAM's typical-only model and is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Note
   * - placement
     - -4.6 (TNS -29.4)
     - +8.7
     - 51.96% at floorplan
   * - tree stage
     - -28.5 (-545.3 before repair)
     - +12.5 SS, +9.8 FF
     - 102,186 cells without taps, 1,934 hold buffers
   * - global route
     - -23.7 (-78.1 before repair)
     - +11.2 SS, +10.0 FF
     - no overflow
   * - detailed route (extracted)
     - -10.5 (TNS -62.1)
     - -19.1 SS, -11.0 FF
     - 31,897, 3,948, 2,439, 76, 9, 8, 7, 7, 0 violations
   * - first ECO round
     - +5.3
     - +15.0 SS, +10.0 FF
     - 378 cells changed, 630 nets routed again, 0 violations
   * - second ECO round
     - +5.6
     - +14.8 SS, +10.0 FF
     - 3 delay cells for useful skew, 0 violations after the clean-up
   * - third ECO round
     - +5.6
     - +14.8 SS, +10.0 FF
     - 5 cells changed, 9 nets routed again, 0 violations

Against the eleventh pass (54.11% on the frozen outline), setup after the
tree stage was -28.5 ps instead of -83.3 and after detailed route -10.5
instead of -89.7. The estimator prefetch's ``step_q`` to ``end_count`` path,
which the eleventh pass's ECO could not repair, no longer leads.

Sign-off
--------

The own checks on the final database all pass: floorplan, cells (102,952
cells, 14.0% SLVT, 92.3% of ``clk`` flops gated), port skew at SS and FF,
scan shift through all 16 chains, the four-state run and every view check.
The placed-cell count stays above the planned 100,000 and is listed open.

The whole sign-off run (``signoff run signoff/demod_slice.toml -j 12
--record`` on the clone, pulled to ``ed20244``, whose later commits change
documents only) ended SIGNOFF FAIL with 27 checks passed. It passed equiv,
rtl, slack (setup +5.6 ps, hold +10.0 ps), clocks, power (55.5 mW), ir (2.41% on
``VDD``, 2.39% on ``VSS``), gatesim, drc, lvs, routing and mutants, and
failed electrical:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst u_estimator.u_window.gen_entry[11].u_gate.u_icg_clone1/SE 0.3399 ns (at most 0.32)

The four pins are the scan-enable inputs of clock-gate clones in the window.
The third ECO round buffers slow scan-enable nets only where they reach scan
flops, so the branch to these clones was never buffered. Buffering that
branch in the third round is the next change, and it was not run.
