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

The picture, drawn by `flow/picture.py`, is the final database of the fifth
pass (routed with no violation left, and filled): flops blue, logic green,
clock cells orange, filler and taps grey. The four SRAMs stand flush with the
north edge, and the pins are on the edges that the plan gives (FFT input
north, deinterleaver ports south, LLR and NCP east, register port west).

## Targets and results

Layout and timing figures come from the fifth pass's database (run record
"Fifth pass: the first clean route and the causes of three misses"): the
third pass's placement (`c6f5ef0`), the tree and global route stages of
`082fc40`, detailed route in one session to no violation with the route
stage of `1ec53b4`, then the ECO stage without repair, filler and GDS with
the scripts of `4717d73`. A whole run of `signoff` (every check, `--record`)
was made on that database with the configuration and pending list of
`b7a33b8` (run record "Sixth pass: the ECO repair on the routed database");
it ended SIGNOFF OPEN in 1 h 15 min on 14 cores, with 25 checks passed
and only slack, clocks and electrical open, the three rows of
`signoff/pending`. `runs/signoff.csv` holds its figures. Every timing figure rests on the SRAM's typical-only model
and is an estimate. This design is flat, so there is no flat timing across
levels to script. A dry run of CI (`.ci/run` on a clean clone of `4717d73`,
empty HOME) passed in 37 minutes; the later commits change the ECO stage and
its settings, which CI's stages do not use, and documents.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, OCV, 30 ps setup uncertainty | not met: WNS -33.7 ps at SS (functional mode), 44 endpoints, TNS -0.67 ns; worst `u_equalizer.y_re2[1]` to `ri3[2][18]` | `signoff` slack, whole run on the fifth pass's database |
| Register file read path (`window_read`) | closes in one cycle, no exception | met: +300.3 ps at SS on the extracted wires (worst `read_select_q[62]` to a lane input register) | `signoff` slack report, whole run on the fifth pass's database |
| Hold at SS and FF | met | not met: -35.7 ps SS (4 endpoints), -18.6 ps FF (28 endpoints), from `scan_in[7]` to an SI pin; the same in shift | `signoff` slack, whole run on the fifth pass's database |
| Port registers | within 50 ps of the mean clock arrival at SS and FF | met: worst +33.3 ps SS, +18.3 ps FF (`clk`); -0.4 and +3.1 ps (`cfg_clk`) on the extracted wires | `check_port_skew.tcl`, fifth pass |
| Clock slew | sharp edges | not met: 51 clock pins over 60 ps at TT, worst 163.2 ps (`u_estimator.u_prefetch_marks.vector0_q[52]_reg/CLK`, whose leaf buffer stands across `prof_ram0` from its registers) | `signoff` clocks, whole run on the fifth pass's database |
| Register-port clock | 250 MHz, asynchronous, 120 ps | constrained; crossings pass with four listed schemes | `signoff` crossings, fourth pass |
| Modes | functional, scan shift at 100 MHz | sdc, constrained and exceptions pass (fourth pass's run; early run with this pass's shift SDC) | `signoff` |
| Scan | full scan, 16 chains | 16 chains (15 of 1,121 or 1,122 `clk` flops, one of 98 `cfg_clk` flops); every chain shifts on the final database in the order that the tree stage wrote | `tests/scan/run.sh`, `check_floorplan.py`, fifth pass |
| Clock gating | throughout | 91.3% of `clk` flops behind a gate | `check_cells.py`, fifth pass |
| Throughput | at least 500 subcarriers per us | 501 | bench `test=workload` |
| Outline | 3:1, long edges north and south, 52% starting utilization | 388.80 x 129.60 um die, 51.91% at floorplan; frozen (run record "RTL freeze") | `check_floorplan.py`, fifth pass |
| Layers | M1 to M7 signals, M8 and M9 supply | signal wires on M1 to M7, supplies on M9 | `check_floorplan.py`, fifth pass |
| Vt mix | SLVT at most 25% of cells | 12.2% SLVT | `check_cells.py`, fifth pass |
| Static IR drop | under 3% per rail, 3 mW per SRAM | met: VSS 2.59% (18.1 mV), VDD 2.56% (17.9 mV), 54.05 mW on the workload at TT, with the feed points on the crossings of each rail's M9 and M8 straps | `signoff` ir, whole run on the fifth pass's database |
| Routing | clean | met: no router violation after pass 6 (3 h 27 min on 14 threads), and routing passes | detailed route, `signoff` routing |
| LVS | clean | met: lvs passes (the GDS's metal and vias traced to the cells' pins) | `signoff` lvs, whole run on the fifth pass's database |
| DRC | clean with the kit's deck | met: drc passes on 102 of 507 windows | `signoff` drc, whole run on the fifth pass's database |
| Electrical | slew, capacitance, fanout limits | not met: 110 pins over the 320 ps slew limit at SS, worst 374.5 ps (logic and scan nets); at TT and FF the SE pins of 14 clock gates in `u_estimator.u_fifo` | `signoff` electrical, whole run on the fifth pass's database |
| Size | about 50,000 placed cells (bar 100,000) | 101,484 cells on the final database (without filler) | `check_cells.py`, fifth pass |
| SRAM area | 11,172 um2 | 11,172 um2 (four macros) | floorplan |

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
mean arrival and the SRAM clocks ahead of the mean. Detailed routing now
converges: the fifth pass's database routes with no violation, and in the
whole sign-off run on it every check passes but slack, clocks and electrical
(routing, drc, lvs, ir, power, equiv, rtl, gatesim, crossings, structure,
bench, coverage and mutants among them), as do the floorplan, cell,
port-skew and scan checks. The hand-off views (`make views`) are written.

Open:

- The design is not signed off. The whole sign-off run on the fifth pass's
  database ended SIGNOFF OPEN with slack, clocks and electrical open, each
  with its figure in `signoff/pending`.
- Setup misses by 33.7 ps (44 endpoints, in the equalizer) and hold by up to
  35.7 ps (`scan_in[7]` into a scan input) on the fifth pass's routed
  database. The ECO stage now repairs them (run record "Sixth pass: the ECO
  repair on the routed database"). In its own timing on that database, leaf
  moves, slew repair, useful skew for the equalizer's third stage (23 delay
  cells ahead of its clock gates, `flow/useful_skew.tcl`), setup and hold
  repair took setup to +6.0 ps and hold to +12.4 ps SS and +10.0 ps FF, with
  545 cells changed and 910 nets to route again. Its router stopped with
  DRT-1231 (a scan enable pin without access point) in its third pass, 2 h
  27 min in, with 3,603 violations left after the second, almost all of
  them clock nets against the rails on M1 and M2. The stage now writes the
  repaired database before routing, routes again after such a stop, and
  takes the tree builder's non-default rules off its nets first; none of
  that has been through a router yet.
- 110 pins break the 320 ps slew limit at SS (374.5 ps); at TT and FF the
  SE pins of 14 clock gates in `u_estimator.u_fifo` do. The ECO's slew
  repair (169 buffers on 101 nets) was part of the run whose router stopped.
- 51 clock pins exceed the 60 ps clock slew at TT (163.2 ps). The worst
  leaves have their buffer on the far side of an SRAM from their registers;
  the ECO stage moves them (`flow/clock_leaves.tcl`, `CLOCK_LEAF_UM` = 25),
  in the same run. Their cause lies in the tree stage, whose
  gate clones are grouped without regard to the SRAMs, and in the tree
  builder's three `BUFx16f` per gated net, 158 of which stand in the
  routing hot spot beside `est_ram0`.
- Placed cells: 101,484 on the final database, over the bar of 100,000.
- The bench runs take 68 s together (whole sign-off run), against the 40 s that the test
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
| `make cts grt route eco final gds` | the clock tree, global route with repair, detailed route, the ECO stage on the routed database, filler and the GDS; the ECO repairs only with `ECO_REPAIR=1` (and moves leaf buffers with `CLOCK_LEAF_UM=25`), which has not yet run to its end |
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
