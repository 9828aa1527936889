# Garrya-HSU flow: RTL to placement

OpenROAD-flow-scripts (`$FLOW_HOME`, platform sky130hd) with the design in
hook scripts. `flow.mk` (included by the project's Makefile) runs it; every
OpenROAD run uses 6 cores; results are in `build/flow/`.

| stage | target | what it does |
|---|---|---|
| SRAM views | `sram-views` | `sram_views.py`: run-time LEF (ANTENNAGATEAREA 0.06 on every input) and Liberty (no 0.04 ns pin slew limit), one Liberty copy per corner |
| synthesis | `synth` | flat, `ABC_AREA=1`, no adder map, `SYNTH_ARGS=-noabc`, slang front end; prints the cell count |
| scan stage | `scan` | `floorplan_pre.tcl` swaps every flop to its scan twin (`scan.tcl`), then the base floorplan and a global placement; `scan_stitch.tcl` stitches eight chains by location and writes `build/flow/scan/garrya_hsu.scan.v`, before any buffering |
| base | `floorplan`, `place` | the 42% outline from that netlist, through detailed placement; `report_place.tcl` writes timing and a picture |
| narrow | `floorplan-narrow`, `place-narrow` | the 48% outline (east edge moved in) from the same netlist |
| checks | `check-floorplan` | `check_floorplan.py` on both placed databases, then `tests/selftest.py`: the check must fail on a bad layer setting, a turned macro and a missing database |

The floorplan, one script per ORFS hook:

- `plan.tcl` – the numbers: outline from the measured area, macro rows, pin lists.
- `floorplan_pre.tcl` (PRE_FLOORPLAN) – scan swap (scan stage), then `DIE_AREA`/`CORE_AREA`
  from the netlist's standard-cell area: base `h = w/1.6` at 42%, narrow the same height at 48%.
- `pins.tcl` (FOOTPRINT_TCL) – designed pins; ORFS's pin placer then leaves them.
- `floorplan_post.tcl` (POST_FLOORPLAN) – the PLL keep-out: placement blockage, met1-met5
  obstructions, rows cut.
- `macros.tcl` (MACRO_PLACEMENT_TCL) – three macro rows, R0 and R180.
- `tapcell.tcl`, `pdn.tcl` – taps every 14 um; met1 rails, met4 and met5 straps, SRAMs joined met5 to met4.

Bring-up on another top: `make place HSU_RTL_FILES=path/to/top.sv`; another SDC: `HSU_SDC=...`.
