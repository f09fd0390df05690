# wukari-demod: downstream OFDM demodulator slice

`demod_slice` is the downstream OFDM demodulator slice of a cable modem chip,
one per OFDM channel, five to a chip. It takes one DOCSIS 3.1 symbol at a time
from the chip's shared FFT engine (4K or 8K, one subcarrier every two cycles),
estimates and equalizes the channel, writes the equalized cells to the chip's
deinterleaver memory and reads them back in deinterleaved order, decodes the
NCP, and sends 6-bit max-log LLRs to the LDPC decoder. It is built on ASAP7 at
1.0 GHz with four `fakeram7_256x256` SRAMs, from hand-written SystemVerilog
through the team's own OpenROAD stages.

![Layout after global route](doc/layout.png)

The picture, drawn by `flow/picture.py`, is the globally routed database of
the flow run of `c6f5ef0` (cells only, clock cells in orange). The four
SRAMs stand flush with the north edge, and the pins are on the edges that the
plan gives (FFT input north, deinterleaver ports south, LLR and NCP east,
register port west). At a placement density of 0.50 the cells reach every
column and the channel south of the SRAMs; the orange clumps are clock
padding buffers beside their gates.

## Targets and results

Flow figures come from the flow run of commit `c6f5ef0` (run record "Third
pass: spread placement and a clock tree held in place"), and bench,
coverage and mutant figures from `make test` on the same RTL (unchanged since
`3b0d54f`). The run reached global route with no overflow; its detailed
route had 30,053 violations after the first pass (47 minutes on 14 threads),
so there is no routed database, GDS or full sign-off run yet, and the timing
figures are global-route estimates. Every timing figure rests on the SRAM's
typical-only model and is an estimate. This design is flat, so there is no
flat timing across levels to script. A dry run of CI (`.ci/run` on a clean
clone of `d84cd94`, which places as `c6f5ef0` does, empty HOME) passed in
33 minutes, with the same placement as the flow run (90,954 cells, SLVT
11.6%).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, OCV, 30 ps setup uncertainty | not met: WNS -142.5 ps, TNS -1,904.7 ps at global route (the enables of the demapper's LLR head gate, behind `llr_ready`); -60.3 ps before hold repair | flow run |
| Register file read path (`window_read`) | closes in one cycle, no exception | met: +284.2 ps at global route | flow run |
| Hold at SS and FF | met | +10.0 ps at both corners at global route, with 5,888 hold buffers from the tree stage and 196 from global route | flow run |
| Port registers | within 50 ps of the mean clock arrival at SS and FF | worst -25.5 ps SS, -21.2 ps FF (`clk`); +3.9 ps (`cfg_clk`) | global route stage |
| Register-port clock | 250 MHz, asynchronous, 120 ps | constrained; crossings pass with four listed schemes | `signoff --only crossings` on the placed database of `3b0d54f` |
| Modes | functional, scan shift at 100 MHz | both SDCs pass the early sign-off | `make early` (sdc, constrained, exceptions, taps) |
| Scan | full scan, 16 chains | 16 chains (15 of 1,121 or 1,122 `clk` flops, one of 98 `cfg_clk` flops); shift simulation passes every chain on the placement; reordered by clock path in windows of 32 after the tree | `check_floorplan.py`, `tests/scan/run.sh`, tree stage |
| Clock gating | throughout | 91.3% of `clk` flops behind a gate | `check_cells.py` |
| Throughput | at least 500 subcarriers per us | 501 | bench `test=workload` |
| Outline | 3:1, long edges north and south, 52% starting utilization | 388.80 x 129.60 um die, 51.91% at floorplan; frozen (run record "RTL freeze") | `check_floorplan.py` |
| Layers | M1 to M7 signals, M8 and M9 supply | set in the flow, checked | `check_floorplan.py` |
| Vt mix | SLVT at most 25% of cells | 11.6% SLVT at placement | `check_cells.py` |
| Static IR drop | under 3% per rail, 3 mW per SRAM | not measured (no routed database); feed points at the assumed bumps are configured | |
| Routing | clean | not reached: 30,053 violations after the first detailed-route pass (32,805 in the second pass's run), most on M2 (end-of-line keep-out, recheck, shorts) | flow run |
| Size | about 50,000 placed cells (bar 100,000) | 90,954 at placement, 105,953 after the tree (5,888 hold buffers, 5,023 clock delay buffers, 472 cloned gates) | flow run |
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
mean arrival and the SRAM clocks ahead of the mean, which holds every port
register within 26 ps of the mean at global route. Since the third pass the
tree is legalized before it is measured and stays in place while repair
cells are legalized around it, which kept hold at +10 ps through global
route (a trial without it ended the tree stage at -147.1 ps of hold, after
its last legalization had moved clock padding buffers up to 21.5 um).

Open:

- Detailed routing does not converge within a session. The first pass took
  47 minutes on 14 threads and left 30,053 violations, most on M2
  (end-of-line keep-out 6,597, recheck 5,996, shorts 2,178); the second
  pass's run needed three passes and three hours to reach 3,908. So there is
  no routed database, GDS, power, IR drop, DRC, LVS, hand-off views or full
  sign-off run, and the design is not signed off. `make signoff` and
  `make views` are written but have not completed. The route stage now runs
  in two parts (`7_1_route` and `7_route`), so that the first passes are
  saved as a database and the second part starts from it. Neither part has
  finished: the first was stopped a third of the way into its second pass
  (22,107 violations then) to free the machine for a CI dry run, so whether
  the router keeps saved wires, or routes again from the guides, is not
  known.
- Setup misses by 142.5 ps at global route (TNS -1,904.7 ps). The worst
  endpoints are the enables of the demapper's LLR head gate: `llr_ready`
  arrives with its 500 ps budget and passes a 148 ps hold buffer that the
  tree stage's hold repair put on it, to a gate whose clock pin arrives 187
  ps before the budget's reference register. Then the equalizer's third
  product stage (`rr3`, `ri3`, -60.3 to -44.8 ps). The ECO stage on the
  routed database (`flow/eco.tcl`) is written but has not run.
- The flow run padded the clock with 5,023 delay buffers, and its padding
  loop never settled (mean arrival 614 ps at SS). The loop now takes no pad
  longer than the shortfall; on the same placement it settled with 1,015
  pads at a mean of 455 ps. A second padding after legalization still chased
  (1,387 more pads, mean 506 ps), so the tree stage now pads once and keeps
  the 26 ps spread that legalization leaves; that last change has not run.
- Placed cells: 90,954 at placement and 105,953 after the tree, over the
  bar of 100,000.
- One maximum-slew miss on the scan enable net at global route (647 ps
  against 320 ps on a cloned gate's SE pin): the repairs after the tree hold
  `scan_en` at 0, which hides its net; the ECO stage repairs design with
  `scan_en` free.
- The `rtl` check on the placed database of `3b0d54f` had not finished
  after an hour and is not counted (no verdict). `gatesim` on the same
  synthesized and placed netlists passes (22 of 22).
- The bench runs take 84 s together, against the 40 s that the test plan
  aimed at; the overrun run alone needs about 520,000 cycles before the ring
  can overflow.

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
