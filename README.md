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

The picture, drawn by `flow/picture.py`, is the final database of the seventh
pass (two ECO rounds on the routed database, routed with no violation left,
and filled): flops blue, logic green,
clock cells orange, filler and taps grey. The four SRAMs stand flush with the
north edge, and the pins are on the edges that the plan gives (FFT input
north, deinterleaver ports south, LLR and NCP east, register port west).

## Targets and results

Layout and timing figures come from the seventh pass's database (run record
"Seventh pass: two ECO rounds to a clean route"): the fifth pass's routed
database (the third pass's placement `c6f5ef0`, the tree and global route
stages of `082fc40`, detailed route with the route stage of `1ec53b4`),
then two rounds of the ECO stage with repair and the clean stage (the first
with the stage scripts of `e953303`, the second, filler and GDS with those
of `3c9accb`; 14 threads, `FLOW_THREADS=14`). A whole
run of `signoff` (every check, `--record`, 1 h 8 min on 14 cores) on that
database, with the configuration of `281f425`, ended SIGNOFF OPEN with 26
checks passed and only clocks and electrical open, the rows of
`signoff/pending`; slack passes in every mode and corner, and drc, lvs, ir,
power, equiv, rtl, gatesim, bench, coverage and mutants pass.
`runs/signoff.csv` holds its figures. Every timing figure rests on the
SRAM's typical-only model and is an estimate. This design is flat, so there
is no flat timing across levels to script. A dry run of CI (`.ci/run` on a
clean clone of `4717d73`, empty HOME) passed in 37 minutes; the later
commits change the ECO stages and their settings, which CI's stages do not
use, and documents.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, OCV, 30 ps setup uncertainty | met: WNS +2.8 ps at SS (functional mode) | `signoff` slack, seventh pass |
| Register file read path (`window_read`) | closes in one cycle, no exception | met: +297.8 ps at SS on the extracted wires (worst `read_select_q[63]` to a lane input register) | `signoff` slack report, seventh pass |
| Hold at SS and FF | met | met: worst +4.0 ps over SS, TT and FF, both modes | `signoff` slack, seventh pass |
| Port registers | within 50 ps of the mean clock arrival at SS and FF | met in sign-off's port-skew items; the own check reads one chain end (`u_equalizer.ir3[1][17]`, on `scan_out`) at +54.0 ps SS, the rest within +32.6 ps SS and +29.7 ps FF; `cfg_clk` -0.4 and +3.1 ps | `signoff` clocks and `check_port_skew.tcl`, seventh pass |
| Clock slew | sharp edges | not met: 6 clock pins over 60 ps at TT, worst 70.4 ps (`u_estimator.u_window.gen_entry[12].entry_q[22]_reg/CLK`) | `signoff` clocks, seventh pass |
| Register-port clock | 250 MHz, asynchronous, 120 ps | constrained; crossings pass with four listed schemes | `signoff` crossings, fourth pass |
| Modes | functional, scan shift at 100 MHz | sdc, constrained and exceptions pass (fourth pass's run; early run with this pass's shift SDC) | `signoff` |
| Scan | full scan, 16 chains | 16 chains (15 of 1,121 or 1,122 `clk` flops, one of 98 `cfg_clk` flops); every chain shifts on the final database in the order that the tree stage wrote | `tests/scan/run.sh`, `check_floorplan.py`, seventh pass |
| Clock gating | throughout | 91.3% of `clk` flops behind a gate | `check_cells.py`, seventh pass |
| Throughput | at least 500 subcarriers per us | 501 | bench `test=workload` |
| Outline | 3:1, long edges north and south, 52% starting utilization | 388.80 x 129.60 um die, 51.91% at floorplan; frozen (run record "RTL freeze") | `check_floorplan.py`, seventh pass |
| Layers | M1 to M7 signals, M8 and M9 supply | signal wires on M1 to M7, supplies on M9 | `check_floorplan.py`, seventh pass |
| Vt mix | SLVT at most 25% of cells | 12.2% SLVT | `check_cells.py`, seventh pass |
| Static IR drop | under 3% per rail, 3 mW per SRAM | met: VSS 2.60% (18.2 mV), VDD 2.57% (18.0 mV), 54.3 mW on the workload at TT, with the feed points on the crossings of each rail's M9 and M8 straps | `signoff` ir, whole run, seventh pass |
| Routing | clean | met: no router violation after the second ECO round's router (28 minutes), and routing passes | detailed route, `signoff` routing, seventh pass |
| LVS | clean | met: lvs passes (the GDS's metal and vias traced to the cells' pins) | `signoff` lvs, seventh pass |
| DRC | clean with the kit's deck | met: drc passes on 102 of 507 windows | `signoff` drc, seventh pass |
| Electrical | slew, capacitance, fanout limits | not met: 3 pins over the 320 ps slew limit at SS, worst 355.3 ps, all on one net (`_004465_`, from `u_estimator.fill_vector_q[59]`); none at TT and FF | `signoff` electrical, seventh pass |
| Size | about 50,000 placed cells (bar 100,000) | 102,020 cells on the final database (without filler) | `check_cells.py`, seventh pass |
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
mean arrival and the SRAM clocks ahead of the mean. Detailed routing
converges, and two ECO rounds on the routed database (leaf moves, slew
repair, useful skew, setup and hold repair, each followed by routing and a
clean stage) close setup and hold: on the seventh pass's database the slack
check passes in every mode and corner. In the whole sign-off run on the
seventh pass's database every check passes but clocks and electrical
(slack, routing, drc, lvs, ir, power, equiv, rtl, gatesim, crossings,
structure, bench, coverage and mutants among them). The floorplan, cell and scan checks
pass on the seventh pass's database, and the hand-off views (`make views`:
GDS, LEF, netlist, SPEF, SDC by mode, Liberty at SS and at FF, each corner
in a session of its own) were written from it.

Open:

- The design is not signed off. The whole sign-off run on the seventh
  pass's database ended SIGNOFF OPEN with electrical and clocks open, each
  with its figure in `signoff/pending`.
- 3 pins break the 320 ps slew limit at SS (355.3 ps), all on the net
  `_004465_`: an `SDFHx1` output (`u_estimator.fill_vector_q[59]`) drives
  the scan input beside it and an inverter 40 um away. The ECO's own report
  shows the same slew after routing, yet its slew repair added nothing on
  that net in either round; the flow bars every `SDF*` cell from resizing.
  A probe on the first round's extraction gave 311.0 ps with the driver
  swapped to `SDFHx1_ASAP7_75t_SL`, of the same outline, which needs no
  routing.
- 6 clock pins exceed the 60 ps clock slew at TT (worst 70.4 ps, at a
  register of `u_estimator.u_window`), the same after the second round as
  after the first. Two are on leaves that the first round split off
  (`clkleaf_split_40` and `_42`, a `BUFx16f` each for 4 registers spread
  over about 71 um), so the split must group the far registers by place;
  four are on one leaf of 12 registers spread over 92 um in height
  (`net19103` in `u_pilot_unit`). The first round took the count from 51
  (163.2 ps) to 6.
- The own port-skew check reads one chain end (`u_equalizer.ir3[1][17]`,
  the register on a `scan_out` port) at +54.0 ps from the mean at SS,
  against 50, because a delay cell of the first round's useful skew stands
  ahead of its gate; sign-off's port-skew items pass (+47.6 ps for the same
  register in the first round). The second round keeps such groups out of
  the useful skew, but the first round's cell stays.
- Placed cells: 102,020 on the final database, over the bar of 100,000.
- The bench runs took 68 s together in the fifth pass's whole sign-off run
  (198 s in the seventh's, beside the other checks), against the 40 s
  that the test plan aimed at; the overrun run alone needs about 520,000
  cycles before the ring can overflow.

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
| `make cts grt route eco final gds` | the clock tree, global route with repair, detailed route, two ECO rounds on the routed database (each: extraction, repair, routing, and the router's violating nets routed again), filler and the GDS; `ECO_REPAIR=0 CLOCK_LEAF_UM=0` leaves the routed database as it is |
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
