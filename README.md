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

The picture, drawn by `flow/picture.py`, is the final database of the eighth
pass (three ECO rounds on the routed database, routed with no violation
left, and filled): flops blue, logic green,
clock cells orange, filler and taps grey. The four SRAMs stand flush with the
north edge, and the pins are on the edges that the plan gives (FFT input
north, deinterleaver ports south, LLR and NCP east, register port west).

## Targets and results

Layout and timing figures come from the eighth pass's database (run record
"Eighth pass: a third ECO round for the last slew misses"): the fifth
pass's routed database (the third pass's placement `c6f5ef0`, the tree and
global route stages of `082fc40`, detailed route with the route stage of
`1ec53b4`), then three rounds of the ECO stage with repair and the clean
stage (the first with the stage scripts of `e953303`, the second with those
of `3c9accb`, the third, filler and GDS with those of `9e7327a`; 14
threads, `FLOW_THREADS=14`). A whole run of `signoff` (every check,
`--record`, 63 minutes on 14 cores) on that database, with the
configuration of `9e7327a` and the pending list of the commit that
records it (the own rows `placed_cells` and `bench_time`, which the
command does not judge, were added after the run), ended SIGNOFF PASS: 28 checks passed, and frozen, antenna
(the kit has no antenna rules), rebuilt, levels, faults and record were not
applicable.
`runs/signoff.csv` holds its figures. Every timing figure rests on the
SRAM's typical-only model and is an estimate. This design is flat, so there
is no flat timing across levels to script. CI passed on `57fee1d` in 22
minutes. On a clean clone of `47fe43b` with an empty HOME, `make test`
passed in 11 minutes (four jobs, beside the flow run), and `make ci-flow`
on a clean clone of `e88bab9` in 18 minutes (beside a gate simulation).

On a second new machine, `make signoff` on a clean clone of `57fee1d`
(14 threads, 4 h 56 min with other runs beside it) rebuilt the whole flow
from an empty build folder, passed the own checks on the final database and
ended SIGNOFF PASS (29 checks), with every figure equal to the eighth pass's
(run record "Rebuild on a new machine"). The figures in the table therefore
come from both runs. The later commits change the bench, the tree stage's
scan reordering (a new option, off by default, with the default order
writing a byte-identical tree stage database) and documents.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, OCV, 30 ps setup uncertainty | met: WNS +5.6 ps at SS (functional mode) | `signoff` slack, eighth pass |
| Register file read path (`window_read`) | closes in one cycle, no exception | met: +297.8 ps at SS in the third ECO round's timing on the extracted wires (worst a lane input register of `u_estimator.gen_lane[1]`) | ECO stage report, eighth pass |
| Hold at SS and FF | met | met: worst +3.5 ps over SS, TT and FF (at FF), both modes | `signoff` slack, eighth pass |
| Port registers | within 50 ps of the mean clock arrival at SS and FF | met: worst +47.2 ps at SS (`u_equalizer.ir3[1][17]`, a `scan_out` chain end) and -30.7 ps at FF; sign-off's clocks check and the own check (one corner a session, on the SPEF) agree | `signoff` clocks, eighth pass; `check_port_skew.tcl` on the rebuilt database (run record "Rebuild on a new machine") |
| Clock slew | sharp edges | met: no clock pin over 60 ps at TT, worst 49.2 ps (`u_reg_bank.table_profiles_reg/CLK`) | `signoff` clocks, eighth pass |
| Register-port clock | 250 MHz, asynchronous, 120 ps | constrained; crossings pass with four listed schemes | `signoff` crossings, eighth pass |
| Modes | functional, scan shift at 100 MHz | sdc, constrained and exceptions pass | `signoff`, eighth pass |
| Scan | full scan, 16 chains | 16 chains (15 of 1,121 or 1,122 `clk` flops, one of 98 `cfg_clk` flops); every chain shifts on the final database in the order that the tree stage wrote | `tests/scan/run.sh`, `check_floorplan.py`, eighth pass |
| Clock gating | throughout | 91.3% of `clk` flops behind a gate | `check_cells.py`, eighth pass |
| Throughput | at least 500 subcarriers per us | 501 | bench `test=workload` |
| Outline | 3:1, long edges north and south, 52% starting utilization | 388.80 x 129.60 um die, 51.91% at floorplan; frozen (run record "RTL freeze") | `check_floorplan.py`, eighth pass |
| Layers | M1 to M7 signals, M8 and M9 supply | signal wires on M1 to M7, supplies on M9 | `check_floorplan.py`, eighth pass |
| Vt mix | SLVT at most 25% of cells | 12.2% SLVT | `check_cells.py`, eighth pass |
| Static IR drop | under 3% per rail, 3 mW per SRAM | met: VSS 2.60% (18.2 mV), VDD 2.57% (18.0 mV), 54.3 mW on the workload at TT, with the feed points on the crossings of each rail's M9 and M8 straps | `signoff` ir, eighth pass |
| Routing | clean | met: no router violation after the third ECO round's router (32 minutes), and routing passes | detailed route, `signoff` routing, eighth pass |
| LVS | clean | met: lvs passes (the GDS's metal and vias traced to the cells' pins) | `signoff` lvs, eighth pass |
| DRC | clean with the kit's deck | met: drc passes on 102 of 507 windows | `signoff` drc, eighth pass |
| Electrical | slew, capacitance, fanout limits | met: no pin over the 320 ps slew limit, worst 287.6 ps at SS and 299.4 ps at FF; capacitance worst 16.5 of 23.0 fF | `signoff` electrical, eighth pass |
| Size | about 50,000 placed cells (bar 100,000) | not met: 102,030 cells on the final database (without filler) | `check_cells.py`, eighth pass |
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
converges, and three ECO rounds on the routed database (leaf moves, slew
repair, useful skew, setup and hold repair, and in the third round leaf
splits by slew at TT and buffers on the slow nets of scan flops, each round
followed by routing and a clean stage) close timing, slew and clock slew.
The design is signed off: the whole sign-off run on the eighth pass's
database, and again on the database that `make signoff` rebuilt from a clean
clone on a new machine, ended SIGNOFF PASS (slack, clocks, electrical, routing, drc, lvs,
ir, power, equiv, rtl, gatesim, crossings, structure, bench, coverage and
mutants among its 28 checks). The floorplan, cell and scan checks pass on the eighth
pass's database, and the hand-off views (`make views`: GDS, LEF, netlist,
SPEF, SDC by mode, Liberty at SS and at FF, each corner in a session of its
own) were written from it.

Open:

- Placed cells: 102,030 on the final database, over the bar of 100,000
  (row `placed_cells`). Most of the excess is hold delay cells on scan shift
  hops between leaf groups of the tree. Chains dealt out by leaf group
  (`SCAN_ORDER=group`) cut the tree stage's hold cells from 4,224 to 1,874
  and left 99,138 cells at global route with no overflow and better setup
  than the default order; that order has not been routed or signed off, so
  it stays off by default (run record "Scan chains by leaf group").
- The bench of `47fe43b` (register accesses that sample `cfg_ack` on the
  falling edges where the bench drives the port, shorter replays, and the
  stalls run's hold of three symbol periods that the verification plan
  gives) took 36.6 s together in `make test` (four jobs, beside a flow run),
  under the 40 s aim, with the same coverage and mutant figures as before
  (99.2% of lines, 98.0% of branches, 28 of 30 and 17 of 20). The whole
  sign-off run on the rebuilt database used the earlier bench; `signoff run
  --only gatesim` with this one then passed 22 of 22 on the synthesized and
  the rebuilt final netlists.
- Slew margins are thin: 299.4 ps at FF against 320 on a clock gate's
  enable, and hold +3.5 ps at FF.
- Function: the NCP soft demapper gives zero LLRs for clean cells when
  `csw` is below about 12 (received level under about 0.43 of full scale),
  so a weak channel loses its NCP; the estimator falls behind when the only
  valid slots sit at both band edges within 32 subcarriers (unit test
  `edgepair_4k`, a listed miss of the estimator's unit bench); and the
  scattered-pilot sweep covers phases 0 to 3 of the period of 128 (the
  verification plan's coverage section).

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
| `make cts grt route eco final gds` | the clock tree, global route with repair, detailed route, three ECO rounds on the routed database (each: extraction, repair, routing, and the router's violating nets routed again; the third also splits the leaves whose clock pins break 52 ps at TT and buffers the slow nets of scan flops), filler and the GDS; `ECO_REPAIR=0 CLOCK_LEAF_UM=0` leaves the routed database as it is in the first two rounds; `SCAN_ORDER=group` deals the scan chains out by the tree's leaf groups |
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
| `scripts/` | own checks of the placed and routed design, and the count of scan hops by shared clock path |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface description, design review, verification plan |
| `runs/` | run table and records |
