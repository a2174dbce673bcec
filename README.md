# Topi-OVL

Topi-OVL is the overlay stage of a 1080p 50-to-100 Hz frame-rate converter. It
takes the previous and next source frames and the motion-compensated
background as three AXI4-Stream inputs of two 10-bit 4:4:4 pixels a beat,
finds logos, tickers and captions with a scroll search and per-pixel static,
scroll and edge tests, and composites them sharply over the background at two
pixels a cycle. State for every 8x8 block and 32x32 tile is kept in eleven
SRAM macros from one frame to the next. The block is implemented flat in IHP
SG13G2 at 115 MHz with OpenROAD-flow-scripts.

![Placed design](runs/topi_ovl_placed.png)

The picture shows run 3 after placement: the north and south SRAM strips with
their shared channels, the logic band between them with the search array at
the west pins, and the clock entry at the south-east corner.

## Status

The design is not signed off. The RTL, testbench, reference model,
constraints and flow through placement are in place at full size. The clock
tree, routing, GDS and a whole sign-off run have not been made yet, so every
layout, timing and deck check of the sign-off tool is still open. The RTL is
not frozen.

The following table gives the targets and the measured results. Layout
figures come from run 3 (commit feee463), bench figures from commit 3feffa5.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells (synthesis) | about 33,000 | 33,240 at SEARCH_SHIFTS 27 | run 1, `signoff run --only size` |
| Search shifts | 25 to 41, odd | 27 (scroll range 13 pixels a frame) | run 1 |
| Frame time, 1080p projection | 1,100,000 cycles | 1,037,289 (61,469 cycles for 1920x64) | bench workload, commit 3feffa5 |
| Background to output latency | 16 cycles | 8 cycles, fixed | bench workload and backpressure |
| Utilization after scan swap | 54% | 53.4% | run 3, `make check-floorplan` |
| West region density before repair | about 60% | 45.2% | run 3 |
| Scan chains | 8, lengths within one | 8 of 776 to 777 flops | run 3 |
| Placed setup, func, slow corner | -0.43 ns (5% of period) | -0.315 ns | run 3, `make place-timing` |
| Placed setup, shift / bist | 0 | +9.261 / -0.315 ns | run 3 |
| Clock insertion / skew | 3.0 / 0.6 ns | not run | |
| Hold, fast corner | 0 | not run | |
| Static IR drop at virus power | 1.6% | not run | |
| Virus / workload standard-cell power | at least 1.3 | 1.572 (28.03 / 17.83 mW), 46,660 virus cycles; open, see below | `make power-ratio` on run 3's synthesized netlist, synthesis estimate |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | run 4, commit 7502586 |
| DRC, LVS, antenna | clean | not run | |

Runs are listed in `runs/runs.rst` with a record of each.

Open items:

- Mutants pass (27 of 30 and 17 of 20, run 4). The three survivors of the
  draw over all modules show only with a faulty memory, on a capture register
  bit that is never read in its hold state, and on a synchronizer output that
  the clock clears during any reset, so no test at the ports reaches them.
- The power ratio passed once on run 3's synthesized netlist (no clock tree,
  no parasitics), but the current bench fails on that netlist at its first
  ring read (IDENTITY reads 0xdead), so `make power-ratio` fails now. The
  gate-level cause is open; it is listed in `signoff/pending`.
- Coverage, the sign-off tool's gate-level simulation, and all layout, timing
  and deck checks have not been run.
- The worst placed paths (run 3) are the compositing read's bank select across
  both strips, a pixel-path register that synthesis merged into a search
  register, and the SAD restart fan-out.

## Building

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts),
Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout, ImageMagick's `convert`, and the IHP SG13G2 PDK in `$PDK_ROOT`.
`build/` is created by the targets; a link to a cache folder works too.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks of the sign-off tool |
| `make function` | the same with coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database in `build/flow/results` |
| `make place-timing` | setup and hold in func, shift and bist on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make check-floorplan-fault` | the same check on a flipped macro and a wrong layer, which must fail |
| `make layout-image` | the picture above |
| `make ci` | what CI runs (`.ci/run`) |
| `make signoff` | the whole sign-off run |

CI runs `.ci/run`, which calls `make ci`.

## Notes for integration

The kit has no single-port 512x48 SRAM, so each of the eight block-state banks
is an RM_IHPSG13_1P_512x64_c2_bm_bist with its upper 16 columns masked off.
The specification, interface and design review are in `doc/`.
