# wukari-demod: downstream OFDM demodulator slice

`demod_slice` is the downstream OFDM demodulator slice of a cable modem chip,
one per OFDM channel, five to a chip. It takes one DOCSIS 3.1 symbol at a time
from the chip's shared FFT engine (4K or 8K, one subcarrier every two cycles),
estimates and equalizes the channel, writes the equalized cells to the chip's
deinterleaver memory and reads them back in deinterleaved order, decodes the
NCP, and sends 6-bit max-log LLRs to the LDPC decoder. It is built on ASAP7 at
1.0 GHz with four `fakeram7_256x256` SRAMs, from hand-written SystemVerilog
through the team's own OpenROAD stages.

![Layout of the routed database](doc/layout.png)

The picture, drawn by `flow/picture.py`, is the final database of the
thirteenth pass (four ECO rounds on the routed database, no router violation
left, filled): flops blue, logic green, clock cells orange, filler and taps
grey. The four SRAMs stand flush with the north edge, and the pins are on the
edges that the plan gives (FFT input north, deinterleaver ports south, LLR
and NCP east, register port west).

## Targets and results

Status, with figures from the layout of `d898256` signed off on `443abc4`:
**SIGNOFF PASS** (28 checks passed). The layout is that of the twelfth pass
(run record "Twelfth pass: outline at 52% and the scan restitch's tail"),
which laid out the RTL with the register-rule fixes D6 and D7 and the fixes
of four faults at the ports (the write port's address and data hold between
writes, the ring's readiness uses the depth taken at the run's first symbol,
the NCP block store has two banks of eight slots, and the estimator's
prefetch waits one cycle after a mark-word pop) from an empty build folder
on `150b495`. The thirteenth pass (run record "Thirteenth pass: the
scan-enable branch and sign-off") added a fourth ECO round on that routed
database, which puts the loads of three slow scan-enable nets behind 14
buffers (`make gds views` on a clone of `d898256`, 12 threads, with the
first three rounds' databases kept). Its whole sign-off run (`signoff run
signoff/demod_slice.toml -j 12 --record`, on the same clone after a pull to
`443abc4`, which adds a bench case and changes documents) ended SIGNOFF
PASS. The table gives that run's figures. Every timing, power and IR figure
rests on the SRAM's typical-only model and is an estimate.

| Target | Specification | Measured (thirteenth pass) | Source |
|---|---|---|---|
| Function of the layout | final netlist equal to the synthesized one | met: every output and register proved equal (scan_en = 0) | `signoff` equiv |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, OCV, 30 ps setup uncertainty | met: +5.6 ps at SS, slack passes in both modes at SS, TT and FF | `signoff` slack |
| Register file read path (`window_read`) | closes in one cycle, no exception | met: +291.1 ps at SS (`u_estimator.u_window.read_select_q[85]` to `gen_lane[2]`) | `signoff` slack, group report |
| Hold at SS and FF | met | met in both modes, +9.3 ps at FF | `signoff` slack |
| Port registers | within 50 ps of the mean clock arrival at SS and FF | met | `signoff` clocks, `check_port_skew.tcl` |
| Clock slew | sharp edges (60 ps at TT) | met | `signoff` clocks |
| Electrical | slew, capacitance, fanout limits | met: worst slew 287.3 ps at SS against 320 ps | `signoff` electrical |
| Register-port clock, modes, constraints | asynchronous 250 MHz port, functional and scan shift | crossings, sdc, constrained, exceptions and corners pass | `signoff` |
| Scan | full scan, 16 chains | every chain shifts on the final database | `tests/scan/run.sh` |
| Clock gating | throughout | 92.3% of `clk` flops behind a gate | `check_cells.py` |
| Throughput | at least 500 subcarriers per us | 501 | bench `test=workload` |
| Outline | 3:1, long edges north and south, 52% starting utilization | met: 395.28 x 131.76 um die, 51.96% at floorplan | `check_floorplan.py` |
| Vt mix | SLVT at most 25% of cells | 14.0% SLVT | `check_cells.py` |
| Static IR drop, power | under 3% per rail, 3 mW per SRAM | met: 2.41% on `VDD`, 2.39% on `VSS`; 55.6 mW in the workload (estimate) | `signoff` power and ir |
| Routing, DRC, LVS | clean | met: no router violation after the fourth ECO round; routing, drc and lvs pass | `signoff` |
| Size | about 50,000 placed cells (bar 100,000) | missed: 102,966 cells on the final database (without filler and taps) | `check_cells.py` |
| SRAM area | 11,172 um2 | 11,172 um2 (four macros) | floorplan |

The sign-off run (`runs/signoff.csv`) passed 28 checks: lock, design, bench,
coverage, mutants (30 of 30 and 19 of 20 caught), gatesim, size (92,260
synthesized cells), rtl, equiv, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, slack (setup
+5.6 ps, hold +9.3 ps), clocks, electrical, sdc, constrained, exceptions and
goals, with 16,551 um2 of cells and 863,614 um of wire.

## What is closed and what is open

Closed: the specification with its review table, the bit-exact Python model,
the full-size RTL at `TAPS` = 8 with the fixes above, the self-checking bench
(15 of 15 runs pass, with a check in every run that each functional output
other than the five valids and `cfg_ack` changes only with its transfer, and
that no beat or memory access follows a `STATUS` read of `drained` after a
halt), the unit benches (each port fault has a test that failed on the RTL
before its fix), line and branch coverage above 90%, mutants above both bars,
the four-state reset run, the constraints for both modes with the crossing
schemes listed, and the layout of the thirteenth pass with its SIGNOFF PASS.
Its own checks (floorplan, cells, port skew at SS and FF, scan shift through
all 16 chains, four-state run and every view check with its self-test) pass
on its final database, and the views and the integration notes
(doc/integration.rst) come from it.

Open:

- Size: 102,966 placed cells, above the planned 100,000 (`signoff/pending`).
- Bench: mutant 107 (the `iteration` reset value, which no port shows)
  survives the draw. The received level range is 4.1 dB wide (0.365 to 0.583
  of full scale). The bench runs took 66 s in the sign-off run, over the 40 s
  at which the sign-off command warns; the stalls run's `drain` case adds
  about 450,000 cycles.
- Rebuild: the signed-off database comes from the twelfth pass's routed
  database and the fourth ECO round. `make signoff` from an empty build
  folder runs the same scripts at 12 threads, but no such run has been made
  since the fourth round was added.
- CI runs `make test` and `make ci-flow` side by side. A dry run of
  `.ci/run` on a clean clone of `eef563f` with an empty HOME passed in
  846 s.

## Use

The sign-off command `signoff` (installed on the machine) is a tool the project
needs, as are Verilator, Yosys with `read_slang`, OpenROAD, Icarus Verilog,
KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants in `signoff` |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement and stitching under `build/flow/` |
| `make ci-flow` | placement, then the early sign-off, the floorplan and cell checks, the scan shift simulation and the four-state run |
| `make cts grt route eco final gds` | the clock tree, global route with repair, detailed route, four ECO rounds on the routed database (each: extraction, repair, routing, and the router's violating nets routed again; the third also splits the leaves whose clock pins break 52 ps at TT and buffers the slow nets of scan flops, the fourth puts the loads of slow nets with resizable drivers behind buffers by group, and the second and third pad the clock pins of free-tree registers that miss setup), filler and the GDS; `ECO_REPAIR=0 CLOCK_LEAF_UM=0` leaves the routed database as it is in the first two rounds; `SCAN_ORDER=group` (the default) deals the scan chains out by the tree's leaf groups, `SCAN_ORDER=tree` keeps the windows of the eighth pass |
| `make views` | the hand-off views under `build/views/`: GDS, LEF, netlist, SPEF, SDC by mode, Liberty at SS and at FF |
| `make signoff` | everything to GDS and the views, the own checks on the routed database, and every check of `signoff` |
| `make units` | the unit benches |

CI runs `.ci/run`, which calls `make test` and `make ci-flow` side by side.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `demod_slice.sv` is the top |
| `model/` | bit-exact Python reference model and the stimulus transmitter |
| `tb/`, `tests/` | top-level bench, generated cases, unit benches, four-state run |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/` | OpenROAD Tcl stages and OpenDB scripts, `flow.mk` |
| `scripts/` | own checks of the placed and routed design, and the count of scan hops by shared clock path |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface description, design review, verification plan |
| `runs/` | run table and records |
