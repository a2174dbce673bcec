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

The picture shows the routed block of release 2.0 (run 21): the north and
south SRAM strips, each with its edge row facing a channel and its inner row
facing the band, the logic band between them with the search array at the
west pins, and the clock entry at the south-east corner.

## Status

Release 2.0 is built but not signed off. Run 21 built it from an empty
build folder at commit abf4c85, and its release run (run 21r, `make signoff
SIGNOFF_FLAGS=--release` at commit 126d2c9, every stage kept) passed 29 of
the sign-off command's checks, `frozen` against release 1.1's pins, pin
order and outline among them, and failed one: the parasitics check's
extraction splits the routed tie net of one spare group in two, although
the command's own routing check and LVS pass on it. That item stands in
`signoff/pending` as a fault of the command (`tool:`), with the spare
check's ties standing in. With that row the command ended with `SIGNOFF
OPEN topi_ovl: 29 passed; open: parasitics` at commit bd1333c (run 21o),
and the release bars fail. Two own checks fail as well: three output port
buffers lost their fixed status in the global route stage's repair (they
stand where the floorplan put them), and the clock tree stage's estimate
reads the routed tree's latest sink 0.129 ns early, past the 0.1 ns of its
check. Setup is met everywhere but with +0.135 ns at the slow corner, short
of release 1.1's +0.265 ns. Release 1.1 (run 19, and run 21b at abf4c85)
remains the signed-off release.

Release 2.0 (`runs/release-2.0.rst`) places and routes the netlist of
release 1.0 again with what a metal-only revision could not change. It
keeps release 1.1's pins, their order and the outline, which sign-off holds
to a committed view of release 1.1's pins (`signoff/topi_ovl_1_1_pins.def`,
written by `scripts/pin_view.tcl`), and its hand-off LEF has release 1.1's
pins, shapes and size (`scripts/lef_compare.py`). What changed from release
1.1, and why:

| Change | Reason |
|---|---|
| 69 fixed groups of spare cells (368 cells, 4,757 um2), made at the floorplan | release 1.1 held no spare, so a change of function after tape-out needed every layer again |
| One fixed buffer beside every signal pin, made at the floorplan | input buffers stood where placement left them, and the ECO added the `scan_out` buffers after scan stitching |
| The ring mux's shift input taken off the video tree before it is built | release 1.1's `clock_branch_275` drove nothing |
| The ring shift feed sized by the flow on the tree just built (12 buffers) | release 1.1's feed had been set on another run's tree and shortened by hand |
| Clock-net estimates fitted again on release 1.1's extraction | the clock tree stage's estimate read the routed tree 0.535 ns late (run 19c) |
| `sg13g2_buf_1` left out of repair, ECO margins of 0.30 ns setup and 0.10 ns hold | release 1.1's worst setup paths ran through `buf_1` fanout buffers driving 100 to 200 fF |

Spares for the next change in metal are listed in Table 2 of
`runs/release-2.0.rst` by cell and kind. Every group starts with an
`sg13g2_tielo`, and groups of the state kind also an `sg13g2_tiehi`. An
instance is named `spare_<group>_<position>_<cell>` and its group's tie nets
`spare_<group>_low` and `spare_<group>_high`. Every standard cell lies
within 200 um of a group's centre, but the nearest spare of one type can be
up to about 550 um away (specification, section 12.7).

Run 21 made `make signoff SIGNOFF_FLAGS="--record --release"` in a fresh
clone of abf4c85 with an empty build folder. The flow built every stage in
one invocation (about 85 minutes on 8 threads), but the command refused
the sign-off step (`SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own`). The record was then written by a
run of its own on run 21's database, committed as 126d2c9, and run 21r ran
the release in the same clone at that commit with every stage kept.

Release 1.1 (`runs/release-1.1.rst`), release 1.0 rewired in metal alone,
is still built by `make metal-finish` and signed off by `make signoff
RELEASE=1.1`, and release 1.0 (`runs/release-1.0.rst`) by `make finish` and
`make signoff RELEASE=1.0`. Neither depends on a file of release 2.0, and
at commit abf4c85 both kept every stage of a build made at 4af6f3f and
signed off again (runs 21b and 21c). The RTL is frozen at commit f3e4051
(specification, section 1). The design review holds the changes C1 to C12
and their findings. The die is 2,676.48 by 1,682.10 um (4.502 mm2), with a
core of 2,656.32 by 1,659.42 um from (10.08, 11.34).

The following table gives the targets and the measured results of release
2.0, from run 21's sign-off command at its default corners and modes unless
a script is named. Earlier runs are listed with their commits in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells (synthesis) | about 33,000 | 34,588 at SEARCH_SHIFTS 27 (run 1: 33,240) | run 21r, sign-off size |
| Frame time, 1080p projection | 1,100,000 cycles | 1,037,289 (61,469 cycles for 1920x64) | run 21r, sign-off bench workload |
| Background to output latency | 16 cycles | 8 cycles, fixed | run 21r, sign-off bench workload and backpressure |
| Utilization after scan swap | 54% | 54.3%, 54.2% without the spares | run 21, `make check-floorplan` |
| Scan chains | 8, lengths within one | 8 of 812 flops, no spare in a chain | run 21, `make check-floorplan` |
| Pins and outline of release 1.1 | unchanged | ports, pins, pin order and outline: 0 changes; LEF pins, shapes and size equal | run 21r, sign-off frozen and `make lef-compare` |
| Setup, every mode, slow corner | 0 (release 2.0 aim: +0.265 ns) | +0.135 ns in func and bist, met everywhere, aim missed (release 1.1: +0.265) | run 21r, sign-off |
| Hold, every mode and corner | 0 (aim: +0.068 ns) | +0.085 ns, shift at the fast corner (release 1.1: +0.068) | run 21r, sign-off |
| Clock insertion / skew, every sink | 3.0 / 0.6 ns | slow 2.427 / 0.513, typical 1.656 / 0.387, fast 1.220 / 0.308 ns (release 1.1: slow 2.212 / 0.344) | run 21r, `scripts/clock_tree.sh` |
| Clock insertion / skew in shift, ring registers included | 3.0 / 0.6 ns (aim 0.5 ns slow) | slow 2.427 / 0.513, typical 1.656 / 0.387, fast 1.220 / 0.308 ns, ring registers inside the video range; aim missed by 13 ps | run 21r, `scripts/clock_tree.sh` with `constraints/shift.sdc` |
| Clock tree stage estimate against the routed tree | 0.1 ns | latest register -0.129 ns, earliest +0.067 ns at the slow corner (fails; release 1.x values: +0.535 ns on release 1.1) | run 21r, `scripts/clock_estimate.sh` |
| SRAM clock lead over the registers | 0.1 to 0.3 ns | -0.037 to 0.253 ns at the slow corner, outside the plan at block banks 4 (0.024 ns) and 6 (-0.037 ns) | run 21r, `scripts/clock_tree.sh` |
| Clock-pin slew, typical corner | 150 ps | 69.1 ps | run 21r, sign-off |
| Spare cells | about 350 in groups, every cell within 200 um | 368 in 69 groups; farthest cell 196.5 um; every input tied in its group, every output open | run 21r, `make spare-check` |
| Port buffers | one fixed buffer per pin, within 50 um | inputs 15.5 um, outputs 12.7 um at most; three output buffers no longer FIRM (fails) | run 21r, `make port-buffers` |
| Static IR drop at virus power | 1.6% | 0.57% (6.8 mV on VDD) | run 21r, sign-off |
| IR maps, virus / workload / BIST at 1.25 times the power | 24 mV | VDD 12.84 / 10.62 / 10.65 mV, VSS 11.45 / 9.39 / 8.36 mV | run 21r, `scripts/ir_maps.sh` |
| Virus / workload standard-cell power | at least 1.3 | 1.341 on the final netlist (68.73 / 51.26 mW) | run 21r, `scripts/power_ratio.sh` |
| Virus length | under 50,000 cycles | 46,660 | run 21r, `scripts/power_ratio.sh` |
| BIST power | under the virus's | 55.61 mW against 73.25 mW | run 21r, `scripts/power_ratio.sh` |
| Coverage, lines / branches | 90% | 99.8% / 99.3% (the design's bench, at the release bars) | run 21r, sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 (90%), 17 (85%) by the design's bench; 30 and 18 with the fault bench (run at 4854cdf) | run 21r, sign-off |
| Gate-level bench runs | all | 22 of 22 | run 21r, sign-off gatesim |
| RTL against the netlist, equivalence | pass | pass, pass | run 21r, sign-off |
| Scan shift through every chain | every chain, every position | 8 of 8 chains of 812 flops, every position, one capture edge and the unload without error | run 21r, `scripts/scan_shift.sh` |
| Four-state reset, no unknown control output | none unknown | 9 control outputs known | run 21r, `scripts/reset_x.sh` |
| BIST from the TAP on the final netlist | pass, each fault found | pass: no fail with good memories, and a stuck bit and a bridge in each of the 11 memories each found alone | run 21r, `scripts/bist_netlist.sh` |
| Random memories after BIST and reset | model matched | 4 of 4 runs | run 21r, `scripts/state_fill.sh` |
| Routing | clean | clean, no open or short | run 21r, sign-off |
| Parasitics | every loaded net | all but `spare_51_low`, which the extraction splits (fails, `tool:` row in `signoff/pending`) | run 21r, sign-off |
| LVS | clean | clean | run 21r, sign-off |
| Antennas | clean | clean | run 21r, sign-off |
| Electrical limits | none over | none over at any corner | run 21r, sign-off |
| DRC | clean | clean, 0 markers (density not checked by the command) | run 21r, sign-off |
| Hand-off views against the timer | 20 ps | every arc within 1 ps at every corner, manifest of commit 126d2c9 with a clean tree; a second hand-off of the database equal byte for byte | run 21r, `make handoff` |

Runs are listed in `runs/runs.rst` with a record of each.

Weaknesses of release 2.0, listed in `runs/release-2.0.rst`: the setup
margin is +0.135 ns, because fanout repair now builds its chains from
`sg13g2_buf_2` up to the capacitance limit and the ECO's own view read the
worst path 0.16 ns better than sign-off; the `clk_video` skew is 0.513 ns
at the slow corner, set by one leaf group of `u_config_sync` and not by the
shift feed; the clock tree stage's estimate reads the spread of the routed
tree too narrow; three output port buffers lost their fixed status in the
global route stage's repair; the nearest spare of one type can be about
550 um away; the clock port buffer adds about 0.24 ns to the latest
`clk_video` arrival of the Liberty views, which the chip must balance
(integration notes, Table 1). Two mutant survivors, the load guard of the
tile word register and a load enable of the BIST compare, cannot be told
from the design at the ports and stay in the sign-off report
(specification, Table 14), and the fault bench `topi_bist_fault_tb` that
kills the other four is an extra bench, which sign-off does not count at a
release, where the design's bench alone catches 27 of 30 and 17 of 20
mutants. The flow's estimates of data paths are up to three times too
pessimistic in total negative slack (`runs/estimates-and-extraction.rst`).
Release 1.0's own shift clock-tree check fails, as it did before release
1.1 (run 21c).

## Building

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts),
Verilator, Icarus Verilog 13, Yosys, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, ImageMagick's `convert`, and the IHP SG13G2 PDK in
`$PDK_ROOT`.
`build/` is created by the targets; a link to a cache folder works too.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of the sign-off tool |
| `make function` | the same with coverage and mutants |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages of release 1.0, each saving its database in `build/flow/results/.../base` and redone only when the content of its inputs changes |
| `make metal-eco`, `metal-finish` | release 1.1: release 1.0's final database rewired in metal (`flow/metal_eco.tcl`) and finished, in `build/flow/results/.../release_1_1` |
| `make floorplan-2.0`, `place-2.0`, `cts-2.0`, `grt-2.0`, `route-2.0`, `eco-2.0`, `finish-2.0` | release 2.0: release 1.0's synthesis placed and routed again in the flow variant `release_2_0` (`flow/config_2_0.mk`, `flow/release_2_0/`), in `build/flow/results/.../release_2_0`, with a stage chain of its own |
| `make place-timing` | setup and hold in func, shift and bist on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make check-floorplan-fault` | the same check on a flipped macro and a wrong layer, which must fail |
| `make layout-image` | the picture above, from the routed database |
| `make state-fill` | bench runs with random memories after BIST and at the video reset (`scripts/state_fill.sh`) |
| `make checks` | the project's own checks on the release's final netlist and database, listed in `build/checks/summary.txt`; for release 1.1 also the shift clock tree on release 1.0, which must fail, and the GDS of both releases compared layer by layer, with a moved cell that must fail; for release 2.0 also the port buffers, the spares and the clock estimate, each with its fault |
| `make port-buffers`, `port-buffers-fault` | one fixed buffer within 50 um of every signal pin of release 2.0 (`scripts/port_buffer_check.tcl`), and the same check with one buffer moved 100 um, which must fail |
| `make clock-estimate`, `clock-estimate-old` | the clock tree stage's estimate of `clk_video` against the routed tree, within 0.1 ns at the slow corner (`scripts/clock_estimate.sh`), and the same with release 1.x's clock wire values, which must fail |
| `make spare-check` | the spare cells of release 2.0 on its final database (`scripts/spare_check.sh`), described below |
| `make spare-check-fault` | the same check on a copy with one spare input left open and on a copy with one group removed, both of which must fail |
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

Every target after the flow stages takes release 2.0 unless `RELEASE=1.1` or
`RELEASE=1.0` is given. Release 2.0 is signed off with
`signoff/topi_ovl_2_0.toml`, release 1.1 with `signoff/topi_ovl_1_1.toml`
and release 1.0 with `signoff/topi_ovl.toml`. Generated records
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
