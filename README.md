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
the flow run of `3b0d54f` (cells only, clock cells in orange). The four
SRAMs stand flush with the north edge, and the pins are on the edges that the
plan gives (FFT input north, deinterleaver ports south, LLR and NCP east,
register port west).

## Targets and results

Flow figures come from the flow run of commit `3b0d54f` (run record "Second
pass: registered table read, cloned clock gates, reordered chains"), and
bench, coverage and mutant figures from `make test` on the same RTL.
The run reached global route with no overflow; detailed route was stopped
after three passes with 3,908 violations left, so there is no routed
database, GDS or full sign-off run yet, and the timing figures are
global-route estimates at the slow corner. Every timing figure rests on the
SRAM's typical-only model and is an estimate. This design is flat, so there is no flat timing across levels
to script. A dry run of CI (`.ci/run` on a clean clone of `ca1d870`, empty
HOME) passed in 37 minutes and placed the design exactly as the flow run did
(WNS -6.52 ps, 90,708 cells).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, OCV, 30 ps setup uncertainty | not met: WNS -34.3 ps, TNS -428.8 ps at global route (equalizer third product stage) | flow run |
| Register file read path (`window_read`) | closes in one cycle, no exception | met: +326.9 ps at global route | flow run |
| Hold at SS and FF | met | +10.6 ps SS, -2.6 ps FF at global route, with 6,805 hold buffers from the tree stage and 123 from global route | flow run |
| Port registers | within 50 ps of the mean clock arrival at SS and FF | worst -36.0 ps SS, -31.2 ps FF (`clk`); +3.2 ps (`cfg_clk`) | global route stage |
| Register-port clock | 250 MHz, asynchronous, 120 ps | constrained; crossings pass with four listed schemes | `signoff --only crossings` on the placed database |
| Modes | functional, scan shift at 100 MHz | both SDCs pass the early sign-off | `make early` |
| Scan | full scan, 16 chains | 16 chains (15 of 1,121 or 1,122 `clk` flops, one of 98 `cfg_clk` flops); shift simulation passes every chain on the placement; reordered by clock arrival after the tree | `check_floorplan.py`, `tests/scan/run.sh`, tree stage |
| Clock gating | throughout | 91.3% of `clk` flops behind a gate | `check_cells.py` |
| Throughput | at least 500 subcarriers per us | 501 | bench `test=workload` |
| Outline | 3:1, long edges north and south, 52% starting utilization | 388.80 x 129.60 um die, 51.91% at floorplan; frozen (run record "RTL freeze") | `check_floorplan.py` |
| Layers | M1 to M7 signals, M8 and M9 supply | set in the flow, checked | `check_floorplan.py` |
| Vt mix | SLVT at most 25% of cells | 11.5% SLVT at placement | `check_cells.py` |
| Static IR drop | under 3% per rail, 3 mW per SRAM | not measured (no routed database); feed points at the assumed bumps are configured | |
| Routing | clean | not converged: 32,805, 4,922 and 3,908 violations after the first three detailed-route passes (3 hours on 14 threads), then stopped | flow run |
| Size | about 50,000 placed cells (bar 100,000) | 90,708 at placement, 105,153 after the tree (6,805 hold buffers, 3,183 clock delay buffers, 472 cloned gates) | flow run |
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
register within 36 ps of the mean at global route.

Open:

- Setup misses by 34.3 ps (TNS -428.8 ps) at global route, in the
  equalizer's third product stage (`ii3`, `ri3`, `rr3` bits). The enables of
  the clock gates, which missed by up to 239.7 ps in the first pass, are no
  longer among the ten worst endpoints (not every violator was listed): each
  gate with more than 24 registers is split by location before the tree, so
  that its clock pin arrives less far ahead of its registers. The ECO
  stage on the routed database (`flow/eco.tcl`) is written but has not run.
- Hold: -2.6 ps at FF at global route. The tree stage adds 6,805 hold
  buffers, 5,495 of them on scan shift hops: ordering the chains by arrival
  does not help, because a hop between two gate groups sees 5% on-chip
  variation on both branches below their common point. Ordering each window
  by the clock path halved the hops between leaf nets and took 1,854 hold
  buffers off on the same placement; `main` now defaults to it, but it has
  run through the tree stage only.
- The repairs after the tree hold `scan_en` at 0, which hides its own net:
  one slew miss (423 ps against 320 ps) remains on it at global route. Hold
  repair with `scan_en` free also delays SE pins that no mode times; the ECO
  stage repairs hold with `scan_en` held at 1 and then at 0.
- Placed cells: 90,708 at placement and 105,153 after the tree, over the bar
  of 100,000; the tree adds 3,183 delay buffers to pad the 763 gate groups
  to the latest group's mean.
- The placement is clumped: the global placer packs cells to its density
  target of 0.62 where the standard cells fill about 39% of the core outside
  the SRAMs (picture above). A lower target should spread them and ease detailed
  routing; not yet tried.
- Detailed routing does not converge in a session: the first three passes
  took 49, 79 and 49 minutes on 14 threads and left 32,805, 4,922 and 3,908
  violations, most of them on M2 to M4 (end-of-line keep-out, spacing on M3,
  shorts). So there is no routed database, GDS, power, IR drop, DRC, LVS,
  hand-off views or full sign-off run, and the design is not signed off.
  `make signoff` and `make views` are written but have not completed. The
  next run: chains by clock path, a lower placement density, and hold repair
  with `scan_en` held in each mode (run record "Second pass").
- The `rtl` check on the placed database of `3b0d54f` had not finished
  after an hour and is not counted (no verdict); its previous failure's
  causes, the flops that synthesis renamed and the loops of `est_prefetch`,
  are mended. `gatesim` on the same synthesized and placed netlists passes
  (22 of 22).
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
| `make cts grt route eco final gds` | the clock tree, global route with repair, detailed route, timing repair on the routed database (ECO), filler and the GDS |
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
