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

The picture, drawn by `flow/picture.py`, is the final database of the ninth
pass (scan chains dealt out by the tree's leaf groups, three ECO rounds on
the routed database, routed with no violation left, and filled): flops
blue, logic green, clock cells orange, filler and taps grey. The four SRAMs
stand flush with the north edge, and the pins are on the edges that the
plan gives (FFT input north, deinterleaver ports south, LLR and NCP east,
register port west).

## Targets and results

Status at `24fdeab`: not signed off. The table below still gives the ninth
pass's figures (run record "Ninth pass: scan chains by leaf group, routed
and signed off", SIGNOFF PASS on `ef3aaaa`'s RTL), which no longer describe
the head. Since then the RTL has changed twice: the register-rule fixes D6
and D7, and four faults at the ports (the write port's address and data now
hold between writes, the ring's readiness uses the depth taken at the run's
first symbol, the NCP block store has two banks of eight slots, and the
estimator's prefetch waits one cycle after a mark-word pop). The eleventh
pass (run record "Eleventh pass: the four port faults, from an empty build
folder") lays out `addc2e1`, whose flow inputs equal the head's except for a
comment in `ncp_decoder.sv`. Every timing figure rests on the SRAM's
typical-only model and is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, OCV, 30 ps setup uncertainty | met: WNS +7.9 ps at SS (functional mode) | `signoff` slack, ninth pass |
| Register file read path (`window_read`) | closes in one cycle, no exception | met: +280.5 ps at SS in the third ECO round's timing on the extracted wires (worst a lane input register of `u_estimator.gen_lane[1]`) | ECO stage report, ninth pass |
| Hold at SS and FF | met | met: worst +7.3 ps over SS, TT and FF (at FF), both modes; +18.0 ps at SS | `signoff` slack, ninth pass |
| Port registers | within 50 ps of the mean clock arrival at SS and FF | met: worst +46.7 ps at SS (`u_equalizer.ir3[1][18]`) and -32.1 ps at FF (`u_pilot_unit.port_sop_reg`); sign-off's clocks check and the own check (one corner a session, on the SPEF) agree | `signoff` clocks and `check_port_skew.tcl`, ninth pass |
| Clock slew | sharp edges | met: no clock pin over 60 ps at TT, worst 45.5 ps (`u_estimator.u_window.gen_entry[8].entry_q[0]_reg/CLK`) | `signoff` clocks, ninth pass |
| Register-port clock | 250 MHz, asynchronous, 120 ps | constrained; crossings pass with four listed schemes | `signoff` crossings, ninth pass |
| Modes | functional, scan shift at 100 MHz | sdc, constrained and exceptions pass | `signoff`, ninth pass |
| Scan | full scan, 16 chains | 16 chains (15 of 1,121 or 1,122 `clk` flops, one of 98 `cfg_clk` flops); every chain shifts on the final database in the order that the tree stage wrote | `tests/scan/run.sh`, `check_floorplan.py`, ninth pass |
| Clock gating | throughout | 91.3% of `clk` flops behind a gate | `check_cells.py`, ninth pass |
| Throughput | at least 500 subcarriers per us | 501 | bench `test=workload` |
| Outline | 3:1, long edges north and south, 52% starting utilization | 388.80 x 129.60 um die, 51.91% at floorplan; frozen (run record "RTL freeze") | `check_floorplan.py`, ninth pass |
| Layers | M1 to M7 signals, M8 and M9 supply | signal wires on M1 to M7, supplies on M9 | `check_floorplan.py`, ninth pass |
| Vt mix | SLVT at most 25% of cells | 12.2% SLVT | `check_cells.py`, ninth pass |
| Static IR drop | under 3% per rail, 3 mW per SRAM | met: VSS 2.60% (18.2 mV), VDD 2.58% (18.1 mV), 54.7 mW on the workload at TT, with the feed points on the crossings of each rail's M9 and M8 straps | `signoff` ir and power, ninth pass |
| Routing | clean | met: no router violation after the third ECO round's router, and routing passes | detailed route, `signoff` routing, ninth pass |
| LVS | clean | met: lvs passes (the GDS's metal and vias traced to the cells' pins) | `signoff` lvs, ninth pass |
| DRC | clean with the kit's deck | met: drc passes on 102 of 507 windows | `signoff` drc, ninth pass |
| Electrical | slew, capacitance, fanout limits | met: no pin over the 320 ps slew limit, worst 293.9 ps at SS and 276.8 ps at FF; capacitance worst 13.8 of 23.0 fF | `signoff` electrical, ninth pass |
| Size | about 50,000 placed cells (bar 100,000) | met: 99,768 cells on the final database (without filler and taps), 15,469 um2 of cells | `check_cells.py` and `signoff` size, ninth pass |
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
The tree stage deals the scan chains out by the tree's leaf groups
(`SCAN_ORDER=group`), which keeps most shift hops inside one leaf group and
so needs fewer hold delay cells. The design is signed off: the whole
sign-off run on the ninth pass's database ended SIGNOFF PASS (slack, clocks,
electrical, routing, drc, lvs, ir, power, equiv, rtl, gatesim, crossings,
structure, size, bench, coverage and mutants among its 28 checks), with
99,768 placed cells, under the bar of 100,000. The floorplan, cell,
port-skew and scan checks and the four-state run pass on that database,
and the hand-off views (`make views`: GDS, LEF, netlist, SPEF, SDC by mode,
Liberty at SS and at FF, each corner in a session of its own) were written
from it. Earlier, the eighth pass's database and its rebuild by `make
signoff` from a clean clone on a new machine had passed the whole sign-off
run too, with the tree order and 102,030 placed cells.

Open:

- Not signed off at the head: the eleventh pass on `addc2e1` has to finish
  and pass the whole sign-off run.
- Starting utilization: 54.11% on the frozen outline, against 52% within 1
  point, since the NCP store's second bank (2,592 flops) came after RTL
  freeze (`signoff/pending`, shown as open by `check_floorplan.py`).
- Size: the specification estimates about 50,000 placed cells. The eleventh
  pass placed 102,526 cells after the tree stage's repairs, above the planned
  100,000. The cause is in run record "First synthesis and the filter
  length" (the estimator alone came to 41,000 cells at 12 taps), and the NCP
  block store now holds 4,608 flops. The size check holds the synthesized
  netlist to 1.5 times the planned 100,000 cells.
- Margins: hold +8.5 ps, port registers within 34.3 ps of the mean.
- Bench: the demapper's split-stage idle flag and two mutants in the D6 logic
  survive. The top-level band-edge case passes on the old RTL too, so only
  the estimator's unit bench shows that fault. The received level range is
  4.1 dB wide (0.365 to 0.583 of full scale), set by the data demapper.
- Views: the timing models read up to 40 ps better than flat timing on input
  checks (no OCV inside a model), which doc/integration.rst bounds.
- CI runs `make test` and `make ci-flow` side by side. A dry run of
  `.ci/run` on a clean clone of `102cbbe` with an empty HOME passed, beside
  the sign-off run.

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
| `make cts grt route eco final gds` | the clock tree, global route with repair, detailed route, three ECO rounds on the routed database (each: extraction, repair, routing, and the router's violating nets routed again; the third also splits the leaves whose clock pins break 52 ps at TT and buffers the slow nets of scan flops), filler and the GDS; `ECO_REPAIR=0 CLOCK_LEAF_UM=0` leaves the routed database as it is in the first two rounds; `SCAN_ORDER=group` (the default) deals the scan chains out by the tree's leaf groups, `SCAN_ORDER=tree` keeps the windows of the eighth pass |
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
