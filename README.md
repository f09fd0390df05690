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

The picture, drawn by `flow/picture.py`, is the final database of the fourth
pass (the global route of `c6f5ef0`, routed through three passes and
filled): flops blue, logic green, clock cells orange, filler and taps grey.
The four SRAMs stand flush with the north edge, and the pins are on the
edges that the plan gives (FFT input north, deinterleaver ports south, LLR
and NCP east, register port west).

## Targets and results

Layout and timing figures come from the fourth pass (run record "Fourth
pass: the first routed database and its sign-off run"): the global-route
database of the flow run of `c6f5ef0`, taken through the first part of
detailed route (passes 0 to 2, 2,345 violations left), the ECO stage
without repair, filler, GDS and views with the scripts of `216752b`, then
the own checks and a whole sign-off run; drc, lvs and routing ran again on
the database of `8bf259e`'s ECO stage, which keeps the router's patches. That database is not clean, so its
timing, DRC and LVS figures describe a layout with open routing violations.
Bench, coverage and mutant figures come from the same sign-off run (RTL
unchanged since `3b0d54f`). Every timing figure rests on the SRAM's
typical-only model and is an estimate. This design is flat, so there is no
flat timing across levels to script. A dry run of CI (`.ci/run` on a clean
clone of `f62bd5a`, empty HOME) passed in 37 minutes, with the same
placement as the flow run (90,954 cells).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, OCV, 30 ps setup uncertainty | not met: WNS -114.8 ps at SS (functional mode), 81 endpoints, TNS -2.26 ns; worst `llr_ready` to the demapper's LLR head gate, behind a hold buffer that the tree stage put on the port | `signoff` slack, fourth pass |
| Register file read path (`window_read`) | closes in one cycle, no exception | met: +243.3 ps at SS on the extracted wires | ECO stage report, fourth pass |
| Hold at SS and FF | met | not met: functional -26.4 ps SS (`scan_in[1]` to an SI pin), -11.3 ps FF (16 endpoints); shift -79.8 ps SS (`rst_n` to the reset synchronizer) | `signoff` slack, fourth pass |
| Port registers | within 50 ps of the mean clock arrival at SS and FF | met: worst +44.9 ps SS, +25.0 ps FF (`clk`); -0.4 and +3.1 ps (`cfg_clk`) on the extracted wires | `check_port_skew.tcl`, `signoff` clocks |
| Clock slew | sharp edges | not met: 65 clock pins over 60 ps at TT, worst 179.5 ps (`u_estimator.u_prefetch_marks.vector0_q[52]_reg/CLK`) | `signoff` clocks |
| Register-port clock | 250 MHz, asynchronous, 120 ps | constrained; crossings pass with four listed schemes | `signoff` crossings, fourth pass |
| Modes | functional, scan shift at 100 MHz | sdc, constrained and exceptions pass on the final database | `signoff`, fourth pass |
| Scan | full scan, 16 chains | 16 chains (15 of 1,121 or 1,122 `clk` flops, one of 98 `cfg_clk` flops); on the final database every chain shifts its samples, but the check fails on order against the placement's stale chain report | `tests/scan/run.sh`, `check_floorplan.py` |
| Clock gating | throughout | 91.3% of `clk` flops behind a gate | `check_cells.py` on the final database |
| Throughput | at least 500 subcarriers per us | 501 | bench `test=workload` |
| Outline | 3:1, long edges north and south, 52% starting utilization | 388.80 x 129.60 um die, 51.91% at floorplan; frozen (run record "RTL freeze") | `check_floorplan.py` on the final database |
| Layers | M1 to M7 signals, M8 and M9 supply | signal wires on M1 to M7, supplies on M9 | `check_floorplan.py` on the final database |
| Vt mix | SLVT at most 25% of cells | 13.2% SLVT | `check_cells.py` on the final database |
| Static IR drop | under 3% per rail, 3 mW per SRAM | not met: VSS 10.03% (70.2 mV, near (123.7, 17.0) um); VDD within | `signoff` ir, fourth pass |
| Routing | clean | not met: 2,345 router violations after pass 2 (M2 924, M3 668, M4 416); LVS finds 92 shorts | detailed route, `signoff` lvs |
| DRC | clean with the kit's deck | not met: seven rules broken in 102 of 507 windows, 120 markers, all in the routing hot spot (M4.S.2 64, V4 17, M4.AUX.3 16, M4.S.1 16) | `signoff` drc on the GDS of `8bf259e`'s ECO stage |
| Size | about 50,000 placed cells (bar 100,000) | 107,350 cells on the final database (without filler) | `check_cells.py` |
| SRAM area | 11,172 um2 | 11,172 um2 (four macros) | floorplan |

The tree stage of the current flow (`082fc40`, hold repaired in each mode's
state of `scan_en`), run on the same placement, ends at setup -21.0 ps and
hold +10.3 ps SS, +5.4 ps FF with 1,015 clock pads, 4,224 hold buffers and
100,761 cells, against -172.0 ps, 5,023 pads, 5,888 hold buffers and
105,953 cells in the flow run of `c6f5ef0`. It has not been routed.

## What is closed and what is open

Closed: the specification with its review table, the bit-exact Python model,
the full-size RTL at `TAPS` = 8, frozen (run record "RTL freeze") with three
changes since that the reports asked for, the self-checking bench (all
eleven runs pass, line and branch coverage at least 90%, mutants above both
bars), the four-state reset run, the constraints for both modes with the
crossing schemes listed for sign-off, the flow through placement with
stitched scan chains and the scan shift simulation through all 16 chains,
and the planned clock structure: a spine with one padded tap per logic
column, clock gates cloned by location, every gate group padded to the same
mean arrival and the SRAM clocks ahead of the mean. On the first routed
database every port register lies within 45 ps of the mean, and these
checks of `signoff` pass: design, bench, coverage, mutants, size, gatesim,
equiv, rtl, structure, crossings, placement, macros, grid, antenna, power,
parasitics, corners, sdc, constrained, exceptions and goals, as do the floorplan,
cell and port-skew checks. The hand-off views (`make views`) are written.

Open:

- The design is not signed off. The whole sign-off run of the fourth pass
  ran every check and printed SIGNOFF FAIL: 17 checks that passed every item
  of their own still had pending rows from before the routed database, which
  are now removed; each item that fails stands in `signoff/pending`. The run
  wrote `runs/signoff.csv` (`--record`).
- Detailed routing has not converged. Its first part (passes 0 to 2, 14
  threads, 3 h 11 min, 43 GB) left 2,345 violations, half of them in the
  channel between the estimator's two SRAMs, beside `est_ram0`'s pins. The
  second part (`7_route`) has not run on this design: on a small design the
  router kept the saved wires but ran its first three passes again over
  them, so the split may cost more than it saves. So the final database has
  92 shorts (LVS), and DRC finds the markers of the open violations.
- The ECO stage extracted the routed wires in its own session, which drops
  the router's patches, and then wrote its database: 17 M2 shapes were
  missing from the GDS and DRC found 29,559 V1 enclosure markers in 102
  windows. The extraction now runs in a session of its own; on the same
  routed database every shape reaches the GDS, and the first eight DRC
  windows hold 5 such markers instead of 4,766. On that GDS the deck breaks
  seven rules, 120 markers in all, in the routing hot spot.
- Setup misses by 114.8 ps (81 endpoints) and hold by up to 79.8 ps on the
  routed database, which the ECO stage did not repair (it ran with
  `ECO_REPAIR` = 0, since its detailed route would have run the router's
  passes again). The worst setup path is `llr_ready` through a hold buffer
  that the tree stage's hold repair, with `scan_en` free, put on it. The
  tree stage now repairs hold in each mode's state of `scan_en`; on the
  same placement that ends the stage at -21.0 ps instead of -172.0 ps.
- The scan enable net breaks the 320 ps slew limit at 210 pins (672 ps at
  SS) on the routed database: the repairs after the tree held `scan_en` at 0,
  which hides its net. The global route stage now repairs slew with
  `scan_en` free, and on the same placement it leaves no slew miss (not yet
  routed).
- 65 clock pins exceed the 60 ps clock slew at TT (179.5 ps).
- Static drop on VSS is 10.03%, against 3%; VDD 2.88%. Every VSS pin sees
  at least 49.5 mV, so most of the drop is common to the whole net; both
  grids have the same straps and via counts, and the VSS feed points lie
  between VSS M8 straps while the VDD ones lie on theirs. The cause is not
  established.
- The scan shift simulation of the final database fails on chain order: the
  tree stage reorders the chains, and the placement's report was stale. The
  tree stage now writes the reordered chains (not yet run).
- Placed cells: 107,350 on the final database, over the bar of 100,000
  (100,761 after the tree with the current flow).
- The bench runs take about 80 s together, against the 40 s that the test
  plan aimed at; the overrun run alone needs about 520,000 cycles before the
  ring can overflow.

`signoff/pending` lists every open item of the sign-off command with its
figure.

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
| `make cts grt route eco final gds` | the clock tree, global route with repair, detailed route in two saved parts, timing repair on the routed database (ECO), filler and the GDS |
| `make views` | the hand-off views under `build/views/`: GDS, LEF, netlist, SPEF, SDC by mode, Liberty at SS and at FF |
| `make signoff` | everything to GDS and the views, the own checks on the routed database, and every check of `signoff` |
| `make units` | the unit benches |

CI runs `.ci/run`, which calls `make test` and `make ci-flow`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `demod_slice.sv` is the top |
| `model/` | bit-exact Python reference model and the stimulus transmitter |
| `tb/`, `tests/` | top-level bench, generated cases, unit benches, four-state run |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/` | OpenROAD Tcl stages and OpenDB scripts, `flow.mk` |
| `scripts/` | own checks of the placed design |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface description, design review, verification plan |
| `runs/` | run table and records |
