# Garrya-HSU flow

The flow is OpenROAD-flow-scripts (`$FLOW_HOME`, platform sky130hd) with the
design in hook scripts. `flow.mk`, included by the project's Makefile, runs
it. Results are in `build/flow/`. Placement stages use 6 threads, and the
clock tree, routing and finishing stages 7, so that both revisions can run
side by side.

| Stage | Target | What it does |
|---|---|---|
| SRAM views | `sram-views` | `sram_views.py` writes run-time LEFs with `ANTENNAGATEAREA 0.06` on every input, and Liberty copies with 0.25 ns in place of the 0.04 ns address and mask pin slew limit (the specification's limit is 0.30 ns; the margin covers the extraction) |
| Synthesis | `synth` | flat, `ABC_AREA=1`, no adder map, `SYNTH_ARGS=-noabc`, slang front end, register arrays mapped word by word (`synth_memory.tcl`), and prints the cell count |
| Scan stage | `scan` | swaps every flop to its scan twin, places the base once and stitches eight chains by location, then writes `build/flow/scan/garrya_hsu.scan.v` before any buffering |
| Placement | `place`, `place-narrow` | each revision's frozen outline, from that netlist, through detailed placement, with the spare cell groups added after global placement, a timing report and a picture |
| Clock tree | `cts`, `cts-narrow` | the designed clk_pix trunk, clock gates sized up and clk_apb buffered at its pin, the tree builder with a buffer every 200 um, far tree buffers moved back and slow tree nets shared with copies of their drivers, macro clocks on the register tree, constraints read again, long nets buffered and repair |
| Routing | `route`, `route-narrow` | a first global route and antenna repair, the global route, the stock repair, antenna repair of what is left and slew repair again, detailed route, antenna repair again and filler cells |
| Repair stage | (part of `route`) | `eco.sh` splits the nets whose extracted slew at ss is over 0.70 ns with a buffer halfway along their route (a short one gets a `buf_4` driver instead), puts a delay cell in front of register inputs under +0.05 ns of hold at ff, moves port registers far from the clock mean onto nearby leaf nets, routes them again, and ends with a closing round of slew and hold on the result (on by default; `HSU_ECO=0` leaves the routed layout) |
| Antenna stage | (part of `route`) | `eco_antenna.tcl` puts a diode on the free site nearest each gate pin that the repair stage leaves over an antenna rule, routes its net and the reset nets again, and saves `5_5_antenna.odb`; a layout with no such pin is saved as it is |
| Finish | `final`, `final-narrow` | final report, `6_final.odb`, `6_final.v`, `6_final.spef` and the GDS |
| Pictures | `pictures` | the congestion map and routed layout that the final report draws, scaled into `runs/pictures` with ImageMagick |
| Checks | `check-floorplan`, `own-checks`, `compare-pins` | the floorplan check on both placed databases, the own checks of each routed revision (below), the pin comparison of the two |
| Views | `handoff` | GDS, abstract, timing models, netlist, SPEF, SDC and pin order of each revision (`handoff.mk`), and the delivered `func.sdc` read alone on the final layout, where no path may start at `scan_en` or `test_mode` (`func_sdc_alone.tcl`); `HANDOFF_REVISIONS` names the two revisions, base first |

## Constraints

Every stage reads `build/flow/func_flow.sdc`, which `flow.mk` writes from
`constraints/func.sdc` and `func_flow_tail.sdc`. It is the functional mode
with `scan_en` and `test_mode` freed and timed from clk_pix as static inputs
with the whole period, so that repair also buffers the scan enable and the
reset bypass. Sign-off, the own checks and the hand-off read
`constraints/func.sdc`, which holds both ports at 0.

## Hook scripts

- `plan.tcl` holds the numbers: the two outlines frozen with the RTL, the
  macro rows and the pin lists.
- `floorplan_pre.tcl` (PRE_FLOORPLAN) swaps the flops in the scan stage, then
  sets `DIE_AREA` and `CORE_AREA` to the revision's outline and prints the
  utilization that the netlist reaches in it.
- `pins.tcl` (FOOTPRINT_TCL) places the designed pins.
- `floorplan_post.tcl` (POST_FLOORPLAN) makes the PLL keep-out.
- `macros.tcl` (MACRO_PLACEMENT_TCL) places the three macro rows.
- `tapcell.tcl` and `pdn.tcl` give taps every 14 um, met1 rails and met4 and
  met5 straps, with the SRAMs joined from met5 to met4. Rows stop 2 um from
  a macro's sides and 6.2 um from its top and bottom edges, outside the
  global-route cell that the edge crosses, which has no vertical track.
- `channels.tcl` (PRE_GLOBAL_PLACE, both revisions) puts soft blockages over
  the gaps between macros, places the capture flops at their macros'
  `dout0` pins and puts each SRAM clock gate on the free sites nearest its
  macro's `clk0` pin, clear of the taps and capture flops. Both stay FIRM
  through global placement. `capture.tcl` alone serves the scan stage.
- `capture_release.tcl` (POST_GLOBAL_PLACE) hands the capture flops and the
  SRAM clock gates to the detailed placer, and in the revisions sources
  `spares.tcl`, which places 33 groups of 28 spare cells on a 450 um grid
  and beside the kept edges' port registers (the specification's
  floorplan section gives the contents and the pitch). The gates and tie
  nets are dont_touch.
- `clock_trunk.tcl` (PRE_CTS) takes the macros' clock pins off clk_pix
  (where an SRAM clock gate drives `clk0`, the gate's `CLK` pin comes off
  instead, and any other `clk0` stops the step), builds the trunk from the
  west pin to the corridor's centre, sizes the register banks' clock gates
  up to `sdlclkp_4`, sizes the SRAM clock gates to `sdlclkp_2` (one
  `clk0` pin over a few microns) and buffers clk_apb at its pin. With
  `HSU_CLOCK_SPLIT=1` (the base's default; 0 for the narrow revision, see
  `config.mk` and `runs/closure.rst`) the registers north of the middle
  macro row get a tap and a tree of their own, so that no branch crosses
  the row twice.
- `clock_post.tcl` (POST_CTS) hangs each macro's clock pin, or its clock
  gate's `CLK` pin, on the nearest leaf of the register tree through a
  `clkbuf_8` of its own, moves tree buffers over 300 um from their
  loads midway back, gives tree nets over 0.40 ns at ss a copy of their
  driver for the further half of their loads, delays early port leaves,
  splits slow clock pins (one buffer for each group within 100 um), reads the SDC again with the tree built, buffers
  nets over 600 um and repairs setup and hold. It ends by printing each
  macro's read path slack at ss and, for a gated macro, the gate's
  enable slack and the `clk0` slew.
  With `HSU_LEAF_SIZING=1` in the environment it also moves each register
  over 100 um from its leaf's driver to the nearest leaf of the same root
  and sizes each `clk_pix` leaf that clocks no pixel, cap or APB port
  register to the smallest `clkbuf` that keeps its sinks under 0.175 ns at
  ss (port leaves keep `clkbuf_16`). It is off by default: release 2.0 was
  built without it, and it has been measured at the tree step only
  (`runs/power.rst`).
- `route_pre.tcl` (PRE_GLOBAL_ROUTE) sets the layer adjustments, lets the
  global router end with any overflow left (incremental reroutes get 5
  rounds), snaps the supply shapes and pins to the 5 nm grid, then routes
  globally once and repairs antennas (three rounds, 30% margin), so that
  the step's own route and slew repair see the diodes.
- `route_antenna.tcl` (POST_GLOBAL_ROUTE) repairs the antennas left to 30%
  below the limit, routes globally again if the repair lost the routes,
  then repairs slew and capacitance on the global-route estimate, with the
  slew margin `HSU_GRT_SLEW_MARGIN` (default 20), after an estimate from
  placement, which clears the stale marks that stop `repair_design` with
  EST-0104. Nothing runs with `SKIP_ANTENNA_REPAIR`.
- `eco.sh` (the repair stage, `HSU_ECO=1` by default) runs `eco_find.tcl`,
  which extracts the routed layout at the slow corner as sign-off does (the
  kit's max rules and its cut resistance) and lists each net with a pin over
  `ECO_SLEW_TARGET` (0.70 ns; SRAM pins keep their 0.30 ns); `eco_split.py`,
  which finds the point halfway along each listed net's route from its
  driver to its farthest load and the loads beyond it; and `eco_apply.tcl`,
  which puts a `buf_8` there for those loads, legalises only the new
  buffers, drops the wires of every net whose pins changed and of every
  net with a flop's reset pin, and routes them again incrementally. A pin
  without access point (DRT-1231) on an untouched net adds that net to the
  rerouted ones, up to four tries. Antennas that the new routes break are
  repaired and routed again (up to three rounds).
- In the same stage, `eco_clock_find.tcl` measures every register's clock
  arrival at ss in a session with only that corner, on the layout
  extracted as the final report does (the parasitics that the clock report
  reads). Each port register (the registers at the pixel, cap and APB
  ports and the last register of each scan chain, which drives `scan_out`)
  over `ECO_CLOCK_TARGET` (0.27 ns) from its clock's register mean moves to
  a leaf net of its own ungated tree within
  `ECO_CLOCK_REACH` (60 um) whose registers arrive nearer the mean, at
  most three to a net; a leaf whose port registers are all early gets a
  `clkbuf_16` at its root. A port register that neither brings within
  `ECO_CLOCK_KEEP` (0.20 ns) goes last to the best leaf within
  `ECO_CLOCK_FAR_REACH` (120 um) that lands it within the target: on
  signoff 9's narrow revision three late cap stream registers (up to +0.63
  ns) had leaves 16 to 67 um away that land them at +0.19 to +0.21 ns. `eco_apply.tcl` makes the moves with the slew
  splits, and `eco.sh` measures and moves again on the result, up to
  `ECO_CLOCK_ROUNDS` (3) rounds. Only leaf nets are touched: moves up the
  tree (`ECO_CLOCK_UP=1`) rerouted upper clock nets up to 0.44 ns slower in
  a trial (`runs/closure.rst`).

## Own checks

`make own-checks` runs `own_checks.sh` on each routed revision. `make
signoff` runs it beside the two sign-off runs. Each check is seen to fail on a
bad input made at test time.

| Check | Script | Bad input |
|---|---|---|
| Outline, floorplan, keep-out, pins, utilization, scan structure | `check_floorplan.py` | `tests/selftest.py`, 17 bad inputs and 4 good ones |
| Skew, insertion delay and its breakdown at the port registers and macros, each corner | `clock_report.tcl` | `tests/clock_late.sh`, one port register behind three delay cells |
| SRAM address and mask pin slew at ss, 0.30 ns | `sram_pins.tcl` | a 0.01 ns limit |
| Scan shift through every chain | `tests/scan/run.sh` | `tests/scan/run_bad.sh`, a chain tied low and one left open |
| Four-state reset | `tests/fourstate/run.sh` | `tests/cases/fourstate_bad.v` |
| Hand-off `func.sdc` read alone: no path from `scan_en` or `test_mode` | `func_sdc_alone.tcl` (in `make handoff`) | the `func.sdc` of commit 59ec735, 11,200 paths |
| Pins of the two revisions | `compare_pins.py` | `tests/pin_compare_bad.py`, a west pin moved by a track, two east pins swapped, a strap left long |

To bring the flow up on another top, run `make place HSU_RTL_FILES=path/to/top.sv`.
Another SDC is given with `HSU_SDC=...`.

Release 1.2 made the cap stream's last-beat flag as a metal-only change on
spare cells with scripts that are no longer in the repository (commit
4b47105 has them). The flag is now in the RTL.
