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
eleventh pass (the first ECO round, routed with no violation left, and
filled; not signed off): flops blue, logic green, clock cells orange, filler
and taps grey. The four SRAMs stand flush with the north edge, and the pins
are on the edges that the plan gives (FFT input north, deinterleaver ports
south, LLR and NCP east, register port west).

## Targets and results

Status at `926d00a`: not signed off. The RTL now carries the register-rule
fixes D6 and D7 and the fixes of four faults at the ports (the write port's
address and data hold between writes, the ring's readiness uses the depth
taken at the run's first symbol, the NCP block store has two banks of eight
slots, and the estimator's prefetch waits one cycle after a mark-word pop).
The eleventh pass (run record "Eleventh pass: the four port faults, from an
empty build folder") laid out `addc2e1`'s RTL from an empty build folder,
ran only the first ECO round and went on to the final stage from it
(`FINAL_IN=7_eco_clean`), and its whole sign-off run on `a73b1ca` (whose RTL
differs from `addc2e1`'s by one comment) ended SIGNOFF FAIL. The table gives
that run's figures. The ninth pass (run record "Ninth pass: scan chains by
leaf group, routed and signed off") is the last signed-off layout, on older
RTL. Every timing figure rests on the SRAM's typical-only model and is an
estimate.

| Target | Specification | Measured (eleventh pass) | Source |
|---|---|---|---|
| Function of the layout | final netlist equal to the synthesized one | missed: 153 registers of `u_dil_read`'s output stage and return buffer differ; the placed database is equal, the tree stage's is not | `signoff` equiv, and on each stage's database |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, OCV, 30 ps setup uncertainty | missed: -100.8 ps at SS, 192 endpoints (`u_estimator.u_prefetch.step_q[0]` to `end_count[7]`) | `signoff` slack |
| Register file read path (`window_read`) | closes in one cycle, no exception | met: +165.9 ps at SS on the routed database before the ECO (`u_estimator.gen_lane[2]`) | OpenSTA on `7_route` with its SPEF |
| Hold at SS and FF | met | missed: -15.1 ps at FF, 10 endpoints (`u_reg_bank.ncp_iterations[4]` to `u_ncp_decoder.iteration_limit[4]`) | `signoff` slack |
| Port registers | within 50 ps of the mean clock arrival at SS and FF | missed: 74.6 ps at SS (`u_estimator.u_prefetch.write_data[10]`), 2 of 274 | `signoff` clocks, `check_port_skew.tcl` |
| Clock slew | sharp edges (60 ps at TT) | missed: 124.7 ps at TT, 5 pins | `signoff` clocks |
| Electrical | slew, capacitance, fanout limits | missed: 3 pins over the 320 ps slew limit at SS (worst 333 ps) | `signoff` electrical |
| Register-port clock, modes, constraints | asynchronous 250 MHz port, functional and scan shift | crossings, sdc, constrained, exceptions and corners pass | `signoff` |
| Scan | full scan, 16 chains | every chain shifts on the final database | `tests/scan/run.sh` |
| Clock gating | throughout | 92.3% of `clk` flops behind a gate | `check_cells.py` |
| Throughput | at least 500 subcarriers per us | 501 | bench `test=workload` |
| Outline | 3:1, long edges north and south, 52% starting utilization | met on the twelfth pass's placement: 395.28 x 131.76 um die, 51.96% at floorplan | `check_floorplan.py` |
| Vt mix | SLVT at most 25% of cells | 15.8% SLVT | `check_cells.py` |
| Static IR drop, power | under 3% per rail, 3 mW per SRAM | not measured: the workload fails on the final netlist | `signoff` power and ir (error) |
| Routing, DRC, LVS | clean | met: no router violation after the first ECO round; routing, drc and lvs pass | `signoff` |
| Size | about 50,000 placed cells (bar 100,000) | missed: 104,832 cells on the final database (without filler and taps) | `check_cells.py` |
| SRAM area | 11,172 um2 | 11,172 um2 (four macros) | floorplan |

The sign-off run (`runs/signoff.csv`) passed 20 checks, among them lock,
design, bench, coverage, mutants, size (92,260 synthesized cells), structure,
crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics,
sdc, constrained, exceptions and goals, with 16,790 um2 of cells and
997,059 um of wire. It failed gatesim, equiv, rtl, power, ir, slack, clocks
and electrical, each listed in `signoff/pending`.

## What is closed and what is open

Closed: the specification with its review table, the bit-exact Python model,
the full-size RTL at `TAPS` = 8 with the fixes above, the self-checking bench
(15 of 15 runs pass, with a check in every run that each functional output
other than the five valids and `cfg_ack` changes only with its transfer),
the unit benches (each port fault has a test that failed on the RTL before
its fix), line and branch coverage above 90%, mutants above both bars, the
four-state reset run, the constraints for both modes with the crossing
schemes listed, and the flow through placement with stitched scan chains.
The eleventh pass's own checks: cells, scan shift through all 16 chains,
four-state run and every view check pass on its final database.

Open (each in `signoff/pending`):

- Function of the layout: the tree stage of the eleventh pass changed the
  logic of 153 registers in `u_dil_read` (equiv fails on `5_cts.odb` and
  passes on `4_place.odb`), so the workload fails on the final netlist and
  power and IR drop could not be measured. The clock-gate clones there keep
  their enable; the cause is not yet found.
- Timing: setup -100.8 ps at SS in the estimator prefetch (a path that the
  ECO's setup repair cannot buffer), hold -15.1 ps at FF, port skew 74.6 ps,
  clock slew 124.7 ps at TT and 3 slew pins. Only the first ECO round ran.
  Padding the clock pins of the free-tree registers (`ECO_SKEW_FREE`) took
  setup to -47.6 ps in the second round, but both sessions that used it
  stopped (a segmentation fault in the setup repair, then heap corruption
  under `set_case_analysis`), so no round uses it yet.
- 104,832 placed cells on the eleventh pass's final database, above the
  planned 100,000.
- Bench: the demapper's split-stage idle flag and the `iteration` reset value
  (not visible at the ports) survive the mutant draw. The received level
  range is 4.1 dB wide (0.365 to 0.583 of full scale).
- Views: written from the eleventh pass's final database, which is not
  signed off. doc/integration.rst still gives the ninth pass's figures.
- CI runs `make test` and `make ci-flow` side by side. A dry run of
  `.ci/run` on a clean clone of `88de33a` with an empty HOME passed in
  1,297 s beside the flow, and on `cc688a4` in 1,225 s beside the sign-off run.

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
| `make cts grt route eco final gds` | the clock tree, global route with repair, detailed route, three ECO rounds on the routed database (each: extraction, repair, routing, and the router's violating nets routed again; the third also splits the leaves whose clock pins break 52 ps at TT and buffers the slow nets of scan flops, and the second and third pad the clock pins of free-tree registers that miss setup), filler and the GDS; `ECO_REPAIR=0 CLOCK_LEAF_UM=0` leaves the routed database as it is in the first two rounds; `SCAN_ORDER=group` (the default) deals the scan chains out by the tree's leaf groups, `SCAN_ORDER=tree` keeps the windows of the eighth pass |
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
