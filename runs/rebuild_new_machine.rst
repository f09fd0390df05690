Rebuild on a new machine
========================

The build folder of the eighth pass was lost with its machine. On a new
machine, ``make signoff`` ran on a clean clone of ``4b2ec2c`` with
``FLOW_THREADS=14 SIGNOFF_CORES=14`` and an empty build folder. It is the
first run of the whole flow under make, every stage in one command, through
the three ECO rounds. All timing rests on the SRAM's typical-only model and
is an estimate.

Stages and times
----------------

Synthesis to placement 20 minutes, clock tree 18, global route 18, detailed
route 84, the first ECO round with its clean stage 45, the second 17, the
third 18, filler, GDS and views 6: 3 h 45 min in all (11:00 to 14:45, with
a CI dry run and probes of 2 threads beside it for part of the time).

The figures equal those of the runs that the earlier records give, stage by
stage:

- clock tree stage: setup WNS -21.0 ps, TNS -119.1 ps at SS, hold +10.3 ps
  SS and +5.4 ps FF, 100,761 cells (placement estimates), as in the record
  "Fourth pass: the first routed database and its sign-off run";
- third ECO round, in the stage's own timing: setup +5.6 ps at SS, hold
  +15.2 ps SS and +10.0 ps FF after its hold repair, as in the record
  "Eighth pass: a third ECO round for the last slew misses";
- final database: the floorplan check 0 misses; the cell check 102,030
  cells, SLVT 12.2%, 15,365 of 16,829 ``clk`` flops (91.3%) behind a gate.

The run stopped at the own port-skew check, as it read on the eighth pass
(``u_equalizer.ir3[1][17]`` at +54.0 ps, mean latency 299.5 ps at SS), so
the own scan check, the four-state run and the whole sign-off run of
``make signoff`` did not run on the rebuilt database. No whole sign-off run
was made on it in this session; its figures are the eighth pass's.

The port-skew check
-------------------

The check's routed branch extracted in its own session with both corners
loaded and timed the annotation that ``extract_parasitics`` leaves there.
On the flow's routed asap7 ``gcd`` (the ORFS design, 2 threads) the mean
clock latency read 64.3 ps that way and 75.5 ps from the SPEF written by the
same extraction and read again, with one corner or two loaded; the ECO stage
times the routed database from such a SPEF, and its figures matched
sign-off's. ``scripts/check_port_skew.tcl`` now loads one corner a session
and reads the SPEF of the database (``flow/extract.tcl``); ``make
check-port-skew`` extracts ``8_final`` and runs it at SS and at FF.

On the rebuilt final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean latency (ps)
     - Worst port register (ps)
     - ``cfg_clk`` mean (ps)
     - Verdict
   * - SS
     - 446.9
     - +47.2 (``u_equalizer.ir3[1][17]``)
     - 140.8
     - pass
   * - FF
     - 273.1
     - -30.7
     - 80.8
     - pass

Both equal sign-off's clocks figures of the eighth pass (mean arrival 446.9
ps at SS, worst port register +47.2 ps). On the clock tree database
(placement estimates) the one-corner runs read the tree stage's own figures
(455.0 ps, worst -10.9 ps at SS; 270.9 ps, -15.0 ps at FF). The check was
seen to fail on a bad input: ``tests/port_skew/late_register.tcl`` clocks
``u_pilot_unit.port_valid_reg`` through four ``HB4xp67`` cells on a copy of
the tree database, and the check failed with it at +233.3 ps (SS) and
+122.1 ps (FF). On the second rebuild's final database, run without
``CHECK_SPEF``, it failed as it should: "the database is routed and no SPEF
of it was given".

Second rebuild and the whole sign-off run
-----------------------------------------

The machine was replaced again. ``make signoff`` ran on a clean clone of
``57fee1d`` with ``FLOW_THREADS=14 SIGNOFF_CORES=14`` and an empty build
folder, from 17:35 to 22:31 (4 h 56 min). For part of that time the tree and
global route stages of run record "Scan chains by leaf group" (4 threads), a
bench change and its ``make test`` (4 jobs) ran beside it, so detailed route
took 104 minutes and the first ECO round with its clean stage 54.

Every stage gave the figures of the first rebuild. The own checks passed on
the final database: the floorplan check with 0 misses, the cell check
(102,030 cells, 12.2% SLVT, 91.3% of ``clk`` flops gated), the port-skew
check at SS (+47.2 ps, mean 446.9 ps) and FF (-30.7 ps, mean 273.1 ps), the
scan shift simulation of all 16 chains and the four-state run. The whole
sign-off run then ended::

   PASS  slack        36 of 36 items passed, 308 s
   PASS  clocks       16 of 16 items passed, 657 s
   PASS  ir           2 of 2 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1425 s
   PASS  routing      6 of 6 items passed, 1480 s
   PASS  gatesim      22 of 22 items passed, 2160 s
   SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``runs/signoff.csv`` (the eighth pass's run) to
the rounding of that file: setup +5.6 ps at SS, hold +3.5 ps at FF, port
skew 47.2 ps, clock slew 49.2 ps, IR drop 2.60%, 54.3 mW, 15,699.6 um2 of
cells, 102,030 placed cells. The ``record`` check, not applicable in the
eighth pass's run, passed here. The bench in this run is that of
``57fee1d``, whose runs took 69 s beside the other checks.
