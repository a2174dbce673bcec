# Topi-OVL

Topi-OVL is the overlay stage of a 1080p 50-to-100 Hz frame-rate converter. It
takes the previous and next source frames and the motion-compensated
background as three AXI4-Stream inputs of two 10-bit 4:4:4 pixels a beat,
finds logos, tickers and captions with a scroll search and per-pixel static,
scroll and edge tests, and composites them sharply over the background at two
pixels a cycle. State for every 8x8 block and 32x32 tile is kept in eleven
SRAM macros from one frame to the next. The block is implemented flat in IHP
SG13G2 at 115 MHz with OpenROAD-flow-scripts.

![Routed design](runs/topi_ovl_routed.png)

The picture shows the routed block of release 2.0 (run 27): the north and
south SRAM strips, each with its edge row facing a channel and its inner row
facing the band, the logic band between them with the search array at the
west pins, and the clock entry at the south-east corner.

## Status

Release 2.0 is laid out from the RTL of commit 611434e, whose inputs take
the first beats of a frame on all three streams in one cycle and stop at the
frame's counted last beat, take a background beat only when the next step
consumes it, and keep the BIST result's aborted and fail bits through a
video reset (design review C13, `runs/input-rules.rst`). Its layout has an
antenna diode beside every SRAM input and every cell input that an SRAM
output drives (`runs/sram-antennas.rst`). Its sign-off, run 27s (`make
signoff SIGNOFF_FLAGS=--record` at commit e1998f5 on the database that run
27 built there), ends with SIGNOFF OPEN. 28 checks pass, among them DRC with
no marker of the kit's 862 rules and the goals, which hold the first
background beat at 15 cycles against 16. The one open item is the parasitics
check's extraction, which splits the routed tie net of spare group 51 in two
and is listed in `signoff/pending` as a fault of the command (`tool:`).
`make handoff` passed, and every own check but one. The strict antenna check
finds no SRAM pin or SRAM load over the kit's ratio of 200, and one cell
input, of the hold buffer `hold14728`, at 200.9, which `signoff/pending`
lists as a miss. Release 2.0 is not signed off. Release 1.1 (run 19) remains
the signed-off release. It keeps the RTL of commit f3e4051 and misses the
latency goal that the limits now hold (first background beats 37 cycles), as
`signoff/pending` lists.

Release 2.0 (`runs/release-2.0.rst`) is placed and routed anew, from the
RTL of commit 611434e, with what a metal-only revision could not change. It
keeps release 1.1's pins, their order and the outline, which sign-off holds
to a committed view of release 1.1's pins (`signoff/topi_ovl_1_1_pins.def`,
written by `scripts/pin_view.tcl`), and its hand-off LEF has release 1.1's
pins, shapes and size (`scripts/lef_compare.py`). What changed from release
1.1, and why:

| Change | Reason |
|---|---|
| The RTL of commit 611434e (design review C13) | the inputs of release 1.1 could leave the three streams a frame apart after a video reset, held a frame's first background beat 37 cycles, and a video reset could clear the BIST result before the TAP read it |
| 69 fixed groups of spare cells (368 cells, 4,757 um2), made at the floorplan | release 1.1 held no spare, so a change of function after tape-out needed every layer again |
| One fixed buffer beside every signal pin, made at the floorplan and fixed again at its place after each repair | input buffers stood where placement left them, and the ECO added the `scan_out` buffers after scan stitching |
| The ring mux's shift input taken off the video tree before it is built | release 1.1's `clock_branch_275` drove nothing |
| The ring shift feed sized by the flow on the tree just built (12 buffers) | release 1.1's feed had been set on another run's tree and shortened by hand |
| Region buffers beyond an SRAM row moved into the row's gaps | six trunk nets were routed round the row ends, 0.24 ns late at their sinks and unseen by the estimate (run 21) |
| Clock-net estimates fitted again on release 1.1's extraction | the clock tree stage's estimate read the routed tree 0.535 ns late (run 19c) |
| `sg13g2_buf_1` left out of repair, ECO included, and a 0.30 ns setup margin for repair after the tree | release 1.1's worst setup paths ran through `buf_1` fanout buffers driving 100 to 200 fF |
| ECO margins of 0.30 ns setup and 0.10 ns hold, repeated on its own final routes | the routes of the ECO's last repair cost run 21's worst path 0.16 ns after its last extraction |
| A slew stage after the ECO, one `sg13g2_buf_8` on each net over its limit on the final routes | the ECO times its new nets on placement estimates, and two nets stayed over their slew limit (run 24) |
| An `sg13g2_antennanp` beside every SRAM input and every cell input that an SRAM output drives, placed before global routing and added again wherever a later repair buffers such a net | the router's antenna check does not see the metal and gates inside the macros, and on the GDS of run 26 the strict antenna check found SRAM inputs over the kit's ratio of 200 (specification, section 12.8) |

Spares for the next change in metal are listed in Table 2 of
`runs/release-2.0.rst` by cell and kind. Every group starts with an
`sg13g2_tielo`, and groups of the state kind also an `sg13g2_tiehi`. An
instance is named `spare_<group>_<position>_<cell>` and its group's tie nets
`spare_<group>_low` and `spare_<group>_high`. Every standard cell lies
within 200 um of a group's centre, but the nearest spare of one type can be
up to about 550 um away (specification, section 12.7).

The record that sign-off compares with (`runs/signoff.csv`) holds release
2.0's figures from run 27s. Each release has its
own rows under its own sign-off name (`topi_ovl`, `topi_ovl_1_1`,
`topi_ovl_1_0`).

Release 1.1 (`runs/release-1.1.rst`), release 1.0 rewired in metal alone,
and release 1.0 (`runs/release-1.0.rst`) keep the RTL of commit f3e4051 and
are built and signed off at commit 3e51e73 (`make signoff RELEASE=1.1` and
`RELEASE=1.0` there), where both kept every stage of a build made at 4af6f3f
and were signed off again (runs 22b and 22c, `runs/runs.rst`). The design
review holds the changes C1 to C13 and their findings. The die is 2,676.48
by 1,682.10 um (4.502 mm2), with a core of 2,656.32 by 1,659.42 um from
(10.08, 11.34).

The following table gives the targets and the measured results of release
2.0, from run 27s and its sign-off command at its default corners and modes
unless a script or another run is named. Earlier runs are listed with
their commits in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells (synthesis) | about 33,000 | 34,924, inside the sign-off size bounds (2 of 2 items) | run 27s, sign-off size |
| Frame time, 1080p projection | 1,100,000 cycles | 1,037,306 (61,470 cycles for 1920x64) | run 27s, sign-off bench workload |
| Background to output latency, every beat of every bench run | 16 cycles | 8 cycles for every beat but the first of a frame, 15 for the first; worst 15 (`bench_max_latency_cycles`, goal passed) | run 27s, sign-off bench and goals |
| Utilization after scan swap | 54% | 54.3% | run 27s, `make check-floorplan` |
| Scan chains | 8, lengths within one | 8 of 812 to 813 flops, 6,500 in all, no spare in a chain | run 27s, `make check-floorplan` |
| Pins and outline of release 1.1 | unchanged | ports, pins, pin order and outline: 0 changes; LEF pins, shapes and size equal | run 27s, sign-off frozen and `make lef-compare` |
| Setup, every mode, slow corner | 0 (release 2.0 aim: +0.265 ns) | +0.401 ns in func and bist (release 1.1: +0.265) | run 27s, sign-off |
| Hold, every mode and corner | 0 (aim: +0.068 ns) | +0.078 ns in func and shift at the fast corner (release 1.1: +0.068) | run 27s, sign-off |
| ECO's last view against sign-off, worst setup | aim 0.03 ns | +0.401 against +0.401 ns; hold +0.101 against +0.078 ns | run 27, `5_5_slew.log`, and run 27s, sign-off |
| Clock insertion / skew, every sink | 3.0 / 0.6 ns | slow 2.249 / 0.332, typical 1.499 / 0.222, fast 1.085 / 0.163 ns (release 1.1: slow 2.212 / 0.344) | run 27s, `scripts/clock_tree.sh` |
| Clock insertion / skew in shift, ring registers included | 3.0 / 0.6 ns (aim 0.5 ns slow) | slow 2.257 / 0.340, typical 1.499 / 0.222, fast 1.085 / 0.163 ns; ring registers 2.011 to 2.257 ns slow | run 27s, `scripts/clock_tree.sh` with `constraints/shift.sdc` |
| Clock tree stage estimate against the routed tree | 0.1 ns | latest register +0.047 ns, earliest +0.065 ns at the slow corner | run 27s, `scripts/clock_estimate.sh` |
| SRAM clock lead over the registers | 0.1 to 0.3 ns | 0.070 to 0.224 ns at the slow corner; block bank 5 at 0.070 ns, under the aim | run 27s, `scripts/clock_tree.sh` |
| Clock-pin slew, typical corner | 150 ps | within the limit (sign-off clocks, 30 of 30 items) | run 27s, sign-off |
| Spare cells | about 350 in groups, every cell within 200 um | 368 in 69 groups; farthest cell 196.9 um; every input tied in its group, every output open | run 27s, `make spare-check` |
| Port buffers | one fixed buffer per pin, within 50 um | inputs 15.5 um, outputs 12.7 um at most, each at the floorplan's cell and place | run 27s, `make port-buffers` |
| Static IR drop at virus power | 1.6% | 0.62% (7.42 mV on VDD) | run 27s, sign-off |
| IR maps, virus / workload / BIST at 1.25 times the power | 24 mV | VDD 18.88 / 13.62 / 10.80 mV, VSS 10.69 / 8.65 / 7.67 mV | run 27s, `scripts/ir_maps.sh` |
| Virus / workload standard-cell power | at least 1.3 | 1.331 on the final netlist (69.34 / 52.08 mW) | run 27s, `scripts/power_ratio.sh` |
| Virus length | under 50,000 cycles | 46,663 | run 27s, `scripts/power_ratio.sh` |
| BIST power | under the virus's | 48.16 mW against 73.87 mW | run 27s, `scripts/power_ratio.sh` |
| Coverage, lines / branches | 90% | 99.8% / 99.5% with every bench; 99.8% / 99.3% by the design's bench alone | run 27s, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 and 18 with the fault bench; 27 (90%) and 17 (85%) by the design's bench alone, as counted at a release | run 27s, sign-off |
| Gate-level bench runs | all | 22 of 22 | run 27s, sign-off gatesim |
| RTL against the netlist, equivalence | pass | pass, pass | run 27s, sign-off |
| Scan shift through every chain | every chain, every position | 8 of 8 chains of 812 to 813 flops, every position, one capture edge and the unload without error | run 27s, `scripts/scan_shift.sh` |
| Four-state reset, no unknown control output | none unknown | 9 control outputs known | run 27s, `scripts/reset_x.sh` |
| BIST from the TAP on the final netlist | pass, each fault found | pass: no fail with good memories, and a stuck bit and a bridge in each of the 11 memories each found alone | run 27s, `scripts/bist_netlist.sh` |
| Random memories after BIST and reset | model matched | 4 of 4 runs | run 27s, `scripts/state_fill.sh` |
| Routing | clean | clean, no open or short | run 27s, sign-off |
| Parasitics | every loaded net | all but `spare_51_low`, which the extraction's wire ordering splits (open, `tool:` row in `signoff/pending`) | run 27s, sign-off |
| LVS | clean | clean | run 27s, sign-off |
| Antennas | clean | clean | run 27s, sign-off |
| SRAM antenna diodes | one per SRAM input and SRAM load, within 70 um | 3,824 of 3,824 pins, 4,152 diodes in all | run 27s, `make block-diodes` |
| Antennas on the GDS, SRAM metal and gates included (strict deck) | below 200 | no SRAM pin or SRAM load over; one cell input, A of `hold14728`, at 200.9 from Metal2 up (miss, `signoff/pending`) | run 27s, `make antenna-strict` |
| Electrical limits | none over | none over at any corner, none before the slew stage either | run 27s, sign-off |
| DRC | clean | 0 markers of the kit's 862 rules, extra rules included; the density rules were not run | run 27s, sign-off |
| Hand-off views against the timer | 20 ps | every arc within 1 ps at every corner; LEF pins, shapes and size equal to release 1.1's | run 27s, `make handoff` |

Runs are listed in `runs/runs.rst` with a record of each.

The first background beat of a frame leaves after 15 cycles when the
fetch block offers source beats 1 to 6 without a gap after the frame's first
beats. The first idle cycle there costs nothing and each further one adds a
cycle, so three idle cycles put it over 16 (design review L5). The bench
keeps the sources gap-free over each frame's lead.

Weaknesses of release 2.0: it is not signed off while the command's
extraction splits `spare_51_low`; fanout repair still builds trees of
`sg13g2_buf_2`, which the 0.30 ns repair margin sizes only on paths within
it, and in run 24 the ECO's first round read -0.404 ns on such a tree at
clock gate enables behind `pipe_en` before its repair; the ECO's rounds
time new nets on placement estimates, so hold read +0.101 ns in the ECO's
last view and +0.078 ns at sign-off, 23 ps apart against the 15 ps that its
floors allow; with the diodes in place, block bank 5's clock leads its
registers by 0.070 ns at the slow corner (0.129 ns in run 24r), under the
plan's 0.1 ns, though hold at its pins is met; one cell input, of
`hold14728`, reads 200.9 in the strict antenna check against the kit's 200,
where the router's check reads 197.1 on Metal2, and an antenna repair to a
10% margin at the end of the slew stage found nothing to repair (run 28);
the fetch inputs' port buffers on the west edge set the worst VDD drop of
the virus run (18.88 mV at 1.25 times the power, against 24 mV); the
nearest spare of one type can be about 550 um away; the clock port buffer
adds about 0.1 ns to the latest `clk_video` arrival of the Liberty views,
which the chip must balance (integration notes, Table 1). The sign-off
DRC does not run the kit's density rules, and the GDS holds no metal or
active fill, so density is left to the chip. Two mutant
survivors, the load guard of the tile word register and a load enable of
the BIST compare, cannot be told from the design at the ports and stay in
the sign-off report (specification, Table 14), and the fault bench
`topi_bist_fault_tb` that kills the other four is an extra bench, which
sign-off does not count at a release. The flow's estimates of data paths
are up to three times too pessimistic in total negative slack
(`runs/estimates-and-extraction.rst`). Release 1.0's own shift clock-tree
check fails, as it did before release 1.1 (run 22c).

## Building

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts),
Verilator, Icarus Verilog 13, Yosys, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, Python 3 with the `klayout` module, ImageMagick's
`convert`, and the IHP SG13G2 PDK in `$PDK_ROOT`.
`build/` is created by the targets; a link to a cache folder works too.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of the sign-off tool |
| `make function` | the same with coverage and mutants |
| `make synth` | synthesis, in `build/flow/results/.../base`; each stage saves its database and is redone only when the content of its inputs changes |
| `make floorplan-2.0`, `place-2.0`, `cts-2.0`, `grt-2.0`, `route-2.0`, `eco-2.0`, `slew-2.0`, `finish-2.0` | release 2.0: the synthesized netlist placed and routed in the flow variant `release_2_0` (`flow/config_2_0.mk`, `flow/release_2_0/`), in `build/flow/results/.../release_2_0` |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | release 1.0's flow, without release 2.0's settings, on the current RTL; release 2.0 reads its settings, and it builds no release |
| `make place-timing` | setup and hold in func, shift and bist on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make check-floorplan-fault` | the same check on a flipped macro and a wrong layer, which must fail |
| `make layout-image` | the picture above, from the routed database |
| `make state-fill` | bench runs with random memories after BIST and at the video reset (`scripts/state_fill.sh`) |
| `make checks` | the project's own checks on the release's final netlist and database, listed in `build/checks/summary.txt`, the port buffers, the spares, the clock estimate, the SRAM diodes and the strict antenna check each with its fault |
| `make port-buffers`, `port-buffers-fault` | one fixed buffer within 50 um of every signal pin of release 2.0, at the floorplan's cell and place (`scripts/port_buffer_check.tcl`), and the same check with one buffer moved 100 um and with one resized, which must both fail |
| `make clock-estimate`, `clock-estimate-old` | the clock tree stage's estimate of `clk_video` against the routed tree, within 0.1 ns at the slow corner (`scripts/clock_estimate.sh`), and the same with release 1.x's clock wire values, which must fail |
| `make clock-net-lengths` | each clock net's Steiner against routed length on the release's final database (`scripts/clock_net_lengths.tcl`), for tracing the clock estimate |
| `make spare-check` | the spare cells of release 2.0 on its final database (`scripts/spare_check.sh`), described below |
| `make spare-check-fault` | the same check on a copy with one spare input left open and on a copy with one group removed, both of which must fail |
| `make block-diodes`, `block-diodes-fault` | an antenna diode on the net of every SRAM input and of every cell input that an SRAM output drives, within 70 um of the pin, in the final database (`scripts/block_diodes_check.tcl`), and the same check with one pin's diodes removed, which must fail |
| `make antenna-strict` | the kit's antenna rules on the release's GDS, SRAM metal and gates included, with a diode or driver counted only from the metal layer that joins it (`scripts/antenna_strict.sh`, which edits a copy of the kit's deck at run time); it takes about half an hour or more |
| `make antenna-strict-fault` | the same check on an SRAM whose input carries a long wire, which must fail, and on the same layout with a diode joined to the wire, which must pass |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, scan chain order, SPEF at each corner and the constraints of every mode, in `build/handoff`, with a manifest and the Liberty views checked against the timer; two hand-offs of one database are equal byte for byte |
| `make handoff-views` | the same views from the database as it stands, without running the flow |
| `make pin-references` | after `make handoff-views`, the release's pin view for the frozen check (`signoff/topi_ovl_1_1_pins.def`) and the pins of its LEF (`signoff/topi_ovl_1_1_lef_pins.txt`) |
| `make lef-compare` | the hand-off LEF's pins, shapes and size against those of release 1.1 |
| `make lef-compare-fault` | the same comparison on the hand-off LEF with one pin moved, which must fail |
| `make ci` | what CI runs (`.ci/run`) |
| `make signoff` | the level from RTL to GDS with every ECO, the sign-off command, `make checks` and `make handoff` |
| `make release` | `signoff run --release` on the release's database and `make handoff`, after `make signoff` |

Release 2.0 carries spare cells for later metal-only changes, in groups
named `spare_<group>_<position>_<cell>`. `make spare-check` fails when a
group does not hold exactly the cells of one kind in
`flow/release_2_0/spare_kinds.tcl`, in that order, or when a placed standard
cell lies more than 200 um from the centre of every group, a group's centre
being the mean of its cells' centres. Fillers and decaps are not measured,
because they carry no logic, and the kit has no tap cells. The check also
fails when a spare input is open or on any net but its own group's tie net
(low, or high for an active-low reset), when a spare output drives a net,
when a tie net reaches anything but its own group's spare inputs, and when a
spare is not FIRM or FIXED and dont_touch. A flip-flop's clock pin counts as
an input, although the kit's views mark it as a clock pin. The fault cases
leave `spare_00_01_nand2_1/A` open and remove the group whose cells would
then lie farthest from any other group.

Every target takes release 2.0, which is signed off with
`signoff/topi_ovl_2_0.toml`. Releases 1.0 and 1.1 were built from the RTL
before the input change and are built and signed off at commit 3e51e73
(`make signoff RELEASE=1.0` and `RELEASE=1.1` there). Their scripts stay in
the tree, outside the build and CI: release 1.1's metal ECO
(`flow/metal_eco.tcl`, `flow/metal_eco_opens.tcl`,
`flow/metal_eco_timing.tcl`, `flow/stages/metal_eco.mk`), its GDS comparison
(`scripts/gds_compare.py`, `tests/cases/gds_moved_cell.py`) and both
sign-off configurations (`signoff/topi_ovl.toml`,
`signoff/topi_ovl_1_1.toml`). Generated records
stay in `build/`: the layout picture (`make layout-image`) and, after a run
with `SIGNOFF_FLAGS=--record`, `runs/signoff.csv` are committed by hand. The
command refuses `--record` together with `--release`, so the record is
written in a run of its own (`signoff run CONFIG --record --only ...`), and
`make signoff SIGNOFF_FLAGS=--release` then applies the release bars in the
sign-off run itself.

CI runs `.ci/run`, which calls `make ci`.

## Notes for integration

The integration notes (`doc/integration.rst`) give the ports and their
budgets, the clock entry and its measured insertion delay, the supply taps
and their currents, the resets, the register ring and BIST, scan, the
memories and the hand-off views. The specification, interface and design
review are in `doc/`.
