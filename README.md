# Channelbill-VTS

Channelbill-VTS (`vts`) is the quadrilinear volume texture sampler of a portable 3D-ultrasound
rendering processor. It steps ray segments through a fine and a coarse brick held in eight
parity-interleaved SRAM banks, and returns one filtered sample with its gradient every two cycles:
66.5 million samples per second at 133 MHz. It is one flat block of about 44,000 placed cells and
eight `RM_IHPSG13_2P_256x16_c2_bm_bist` two-port SRAMs on IHP SG13G2.

![Routed block (run r07)](runs/routed.png)

The signed-off block is release 1.0, the commit tagged `v1.0`: `make signoff` (run r07, on a
clean checkout of commit 0b2c9ab) gave `SIGNOFF PASS`, with setup, hold, clock slew, electrical
limits, IR drop, DRC and LVS met at every corner in both modes. The figures below are that run's.
One requirement is not met, and sign-off does not judge it: the outline is 5.68:1 against about
1.6:1 (see the plan, Floorplan).

The current flow (run r08, commit 245d118) places each read-capture register under the SRAM pin
that feeds it, which run r07 did not, keeps one weight register in each lerp unit, puts antenna
diodes at the SRAM inputs and no longer times hold from the static test ports. Run r08 met setup
and hold at both corners after detailed routing, on sign-off-scaled extraction, and was in its
ECO stage when this README was written. It has not been signed off (runs/r08_capture_placement.rst).

The RTL was frozen at commit dd7cd69 with the outline: core 3499.68 x 616.14 um, die
3519.84 x 638.82 um, aspect ratio 5.68:1, 51.7% starting utilization. Two changes followed (see
the plan, RTL freeze): the stepped position of the ray contexts, for a setup miss in run r06 (in
release 1.0), and one weight register in each lerp unit, for the worst path of run r07 (after
release 1.0).

## Targets and results

Every figure comes from run r07 (`make signoff` on commit 0b2c9ab) unless the row says
otherwise. The views and their reports come from `make views` with the scripts of commit 9c8d2f0
on the same database.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.52 ns, setup met | met, worst +0.108 ns (lerp multiply) | sign-off, run r07 |
| Shift mode | setup met | met, worst +1.123 ns at slow | views' timing reports, run r07 |
| Hold, slow and fast corners | met | met in both modes at every corner, worst +0.023 ns at fast | sign-off, run r07 |
| Register clock | 15.04 ns, asynchronous | met, crossings pass | sign-off, run r07 |
| Clock slew | 150 ps at typical | 100 ps at most | sign-off and `make clock-report`, run r07 |
| Clock tree | planned structure | insertion 2.57 ns mean at slow, skew 0.659 ns over all sinks, port registers within 0.331 ns of their mean; 0.285 ns skew at fast | `make clock-report`, run r07 |
| Sample rate | 66.5 M/s, one sample per two cycles | 500 samples per 1000 cycles | bench `workload`, run r07 |
| Latency, coarse issue to port | at most 15 cycles | 13 cycles on the RTL and on the final netlist | `scripts/latency.py`, run r07 |
| Clock gating | at least 92% of flops | 97.7% (6,428 of 6,576 behind 136 gates) | `scripts/clock_gating_share.py`, run r07 |
| Power, typical corner | idle at most 15%, partial at most 40% of full | full 53.37 mW, partial 13.32 mW (25.0%), idle 4.39 mW (8.2%), by group in the plan | `scripts/power.py` of commit 1c923f3 on the final database and parasitics, run r07 |
| Static IR drop | at most 3% per rail | passes | sign-off, run r07 |
| DRC, LVS | clean, no waiver | DRC clean (the kit's decks, 61 minutes), LVS clean | sign-off, run r07 |
| Starting utilization | 52% | 51.7% | floorplan, run r07 |
| Outline | about 1.6:1, long side south | 5.68:1 (core 3499.68 x 616.14 um), open item | floorplan, run r07 |
| Pins, SRAM row | wide ports south, the rest west; one bank row north, pins south | as specified | `scripts/check_floorplan.py`, run r07 |
| Read capture registers | within 50 um of wire of their SRAM pin (plan) | run r07: 91 of 128 farther, worst 543 um, the ECO buffers those outputs; run r08: 21.8 um at most after placement, none beyond 50 um after routing | `scripts/check_floorplan.py` (runs r07 and r08), ECO stage check (run r08) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as specified, no routing violation | sign-off, run r07 |
| Coverage | 90% of lines and branches | passes, in CI | sign-off, run r07 |
| Mutants | sign-off's bars | pass (one known survivor, see the plan) | sign-off, run r07 |
| Cells | about 31,000 | 29,268 at synthesis (sign-off's count), 43,670 routed (788,859 um2) | sign-off and final report, run r07 |

## Closed and open

Closed:
- Interface specification, plan, design review and integration notes (`doc/`), reference model
  with unit tests and vectors (`model/`, `tests/cases/`), the RTL (`rtl/`) and the
  self-checking testbench (`tb/`).
- Constraints for both modes, and the flow from synthesis to GDS with scan stitching, a planned
  clock tree held to sign-off's clock slew limit, hold repair at both corners and a post-route ECO
  stage that runs its rounds until timing and limits are met (`flow/`).
- `make signoff` from a clean checkout (run r07, release 1.0), with `runs/signoff.csv` recorded,
  and the hand-off views with their read-back (`make views`).
- The project's own checks on the routed block: scan shift through all nine chains, four-state
  reset, latency, clock-gating share, power with its activity, floorplan and the clock report at
  three corners.

Open:
- The outline's aspect ratio, which can't meet 1.6:1 with one row of eight banks at 52% (plan,
  Floorplan). It stands in `signoff/pending`.
- Run r08, the current flow, is not signed off. It met setup and hold after detailed routing. The
  detailed routing of its ECO stage's second round, which mends four capacitance limits on read
  data outputs, had stalled in one tile for 35 minutes when this README was written. `make signoff` on it, the strict antenna check on its GDS and the views are still to run.
  Until then the figures above are release 1.0's.
- Release 1.0 places 91 of the 128 read-capture registers farther than the plan's 50 um of wire
  from their SRAM pin (worst 543 um). The current flow puts each under its pin.
- On release 1.0's GDS the kit's antenna rules, read with a junction counted only where it joins
  the net (`make antenna-final`), find two nets into bank 0's SRAM at cumulative ratios of 231.8
  and 261.4 against 200. The current flow puts a diode beside each SRAM input that logic drives.
- Release 1.0's ECO stage wrote its fast-corner parasitics at 0.786 of nominal, not 0.88, so its
  hold repair at fast saw less wire capacitance than sign-off times. The current flow is fixed.
- The flow times no hold from `scan_en` and `test_mode`, which sign-off holds constant in both
  modes. Their transitions between test phases are not timed by the flow or by sign-off.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, the
sign-off command on the lock, design, bench, coverage and mutants, the flow from synthesis through
placement, the early sign-off run on the placed database, and the floorplan, clock-gating,
four-state reset, latency and scan shift checks. It takes about 8 minutes on 8 threads.

`make signoff` rebuilds the block from the checkout to GDS, then runs `signoff run
signoff/vts.toml` in full with `--record` on 8 threads and, beside it on 4 threads, the project's
checks on the routed block and `make views`. It runs outside CI. In run r07 the flow took
97 minutes and the sign-off run 70 minutes, most of it DRC.

| Target | What it does |
|---|---|
| `make model-test` | Reference model unit tests (pytest) |
| `make function` | `signoff run signoff/vts.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `hold`, `groute`, `droute`, `eco`, `final` | Flow stages, each saving its database under `build/flow/`; a stage reruns only when the content of its inputs changes |
| `make flow-ci` | Flow through placement, early sign-off, floorplan check |
| `make gating-check`, `reset-check`, `latency-check`, `scan-check`, `power-check` | The project's own checks in CI |
| `make scan-final`, `latency-final`, `power-final`, `floorplan-final`, `clock-report` | The same checks, and the clock report at three corners, on the routed block |
| `make antenna-final` | The kit's antenna rules on the final GDS, with a diode or junction counted only where it joins the net |
| `make views` | Hand-off views of the routed block in `build/views/`, with their timing reports and read-back |
| `make ci` | The test command |
| `make signoff` | Rebuild to GDS, sign-off, the checks on the routed block and the views |

The project needs these tools, installed on the build machine: the `signoff` command,
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), and Python 3.11 with pytest (`.ci/run`
installs pytest). Build products go to `build/`.

| Folder | Contents |
|---|---|
| `doc/` | Interface specification, implementation plan, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench, SRAM model, clock-gate cell model |
| `model/` | Python reference model, its tests and the vector generator |
| `flow/` | Synthesis settings, OpenROAD stages, constraints |
| `scripts/` | The project's own checks and their simulation benches |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records and pictures |
