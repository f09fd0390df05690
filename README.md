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
twelfth pass (three ECO rounds on the routed database, no router violation
left, filled): flops blue, logic green, clock cells orange, filler and taps
grey. The four SRAMs stand flush with the north edge, and the pins are on the
edges that the plan gives (FFT input north, deinterleaver ports south, LLR
and NCP east, register port west).

## Targets and results

Status, with figures from the layout of `150b495` signed off on `ed20244`:
not signed off, with one sign-off check open
(electrical, four slew pins). The twelfth pass (run record "Twelfth pass:
outline at 52% and the scan restitch's tail") laid out the RTL with the
register-rule fixes D6 and D7 and the fixes of four faults at the ports (the
write port's address and data hold between writes, the ring's readiness uses
the depth taken at the run's first symbol, the NCP block store has two banks
of eight slots, and the estimator's prefetch waits one cycle after a
mark-word pop). It ran on a clean clone of `150b495` from an empty build
folder (`make -f flow/flow.mk place`, then `gds views`, 12 threads), and its
whole sign-off run (`signoff run signoff/demod_slice.toml -j 12 --record`,
on the same clone after a pull to `ed20244`, whose later commits change
documents only) ended SIGNOFF FAIL with 27 checks passed and electrical failed. The table gives that run's figures. Every
timing, power and IR figure rests on the SRAM's typical-only model and is an
estimate.

| Target | Specification | Measured (twelfth pass) | Source |
|---|---|---|---|
| Function of the layout | final netlist equal to the synthesized one | met: every output and register proved equal (scan_en = 0) | `signoff` equiv |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, OCV, 30 ps setup uncertainty | met: slack passes in both modes at SS, TT and FF; +5.6 ps at SS in the third ECO round's own timing | `signoff` slack, `flow/eco.tcl` |
| Register file read path (`window_read`) | closes in one cycle, no exception | met: +292.6 ps at SS (`u_estimator.u_window.read_select_q[85]` to `gen_lane[2]`) | `signoff` slack, group report |
| Hold at SS and FF | met | met in both modes | `signoff` slack |
| Port registers | within 50 ps of the mean clock arrival at SS and FF | met | `signoff` clocks, `check_port_skew.tcl` |
| Clock slew | sharp edges (60 ps at TT) | met | `signoff` clocks |
| Electrical | slew, capacitance, fanout limits | missed: 4 pins over the 320 ps slew limit (worst 347 ps at FF), the scan-enable pins of two clock-gate clones in `u_estimator.u_window` | `signoff` electrical |
| Register-port clock, modes, constraints | asynchronous 250 MHz port, functional and scan shift | crossings, sdc, constrained, exceptions and corners pass | `signoff` |
| Scan | full scan, 16 chains | every chain shifts on the final database | `tests/scan/run.sh` |
| Clock gating | throughout | 92.3% of `clk` flops behind a gate | `check_cells.py` |
| Throughput | at least 500 subcarriers per us | 501 | bench `test=workload` |
| Outline | 3:1, long edges north and south, 52% starting utilization | met: 395.28 x 131.76 um die, 51.96% at floorplan | `check_floorplan.py` |
| Vt mix | SLVT at most 25% of cells | 14.0% SLVT | `check_cells.py` |
| Static IR drop, power | under 3% per rail, 3 mW per SRAM | met: 2.41% on `VDD`, 2.39% on `VSS`; 55.5 mW in the workload (estimate) | `signoff` power and ir |
| Routing, DRC, LVS | clean | met: no router violation after the third ECO round; routing, drc and lvs pass | `signoff` |
| Size | about 50,000 placed cells (bar 100,000) | missed: 102,952 cells on the final database (without filler and taps) | `check_cells.py` |
| SRAM area | 11,172 um2 | 11,172 um2 (four macros) | floorplan |

The sign-off run (`runs/signoff.csv`) passed 27 checks: lock, design, bench,
coverage, mutants, gatesim, size (92,260 synthesized cells), rtl, equiv,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack (setup +5.6 ps, hold +10.0 ps), clocks, sdc,
constrained, exceptions and goals, with 16,550 um2 of cells and 863,440 um
of wire. It failed electrical, which `signoff/pending` lists.

## What is closed and what is open

Closed: the specification with its review table, the bit-exact Python model,
the full-size RTL at `TAPS` = 8 with the fixes above, the self-checking bench
(15 of 15 runs pass, with a check in every run that each functional output
other than the five valids and `cfg_ack` changes only with its transfer),
the unit benches (each port fault has a test that failed on the RTL before
its fix), line and branch coverage above 90%, mutants above both bars, the
four-state reset run, the constraints for both modes with the crossing
schemes listed, and the layout of the twelfth pass: equal to the synthesized
netlist, timing met at every corner and mode, clocks, power, IR drop, DRC,
LVS and routing passing. The twelfth pass's own checks (floorplan, cells,
port skew at SS and FF, scan shift through all 16 chains, four-state run and
every view check) pass on its final database.

Open (each in `signoff/pending`):

- Electrical: four scan-enable pins (`SE`) of clock-gate clones in
  `u_estimator.u_window` see up to 347 ps of slew against 320 ps. The third
  ECO round buffers slow scan-enable nets of scan flops only, so this branch
  stayed unbuffered. The fix is a buffer on that branch in the third round.
- Size: 102,952 placed cells, above the planned 100,000.
- Bench: the `iteration` reset value (not visible at the ports) survives the
  mutant draw. The split-stage idle flag, the other survivor, now fails the
  stalls run when it is held at 1 in a copy of the RTL, but the mutant check
  has not been run again. The received level range is 4.1 dB wide (0.365 to
  0.583 of full scale). The bench runs took 45 s before the stalls run gained
  its `drain` case, which adds about 450,000 cycles (the stalls run went from
  3 s to 12 s on a busy machine), so they are further over the 40 s at which
  the sign-off command warns.
- Views: written from the twelfth pass's final database, which is not signed
  off. doc/integration.rst gives the new outline and copy pitch, but its
  clock, port, power-strap, IR and scan figures are still the ninth pass's.
- CI runs `make test` and `make ci-flow` side by side. A dry run of
  `.ci/run` on a clean clone of `e0105c7` with an empty HOME passed in
  990 s.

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
