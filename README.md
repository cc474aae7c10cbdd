# Channelbill-VTS

Channelbill-VTS (`vts`) is the quadrilinear volume texture sampler of a portable 3D-ultrasound
rendering processor. It steps ray segments through a fine and a coarse brick held in eight
parity-interleaved SRAM banks, and returns one filtered sample with its gradient every two cycles:
66.5 million samples per second at 133 MHz. It is one flat block of about 44,000 placed cells and
eight `RM_IHPSG13_2P_256x16_c2_bm_bist` two-port SRAMs on IHP SG13G2.

![Routed block (run r06, make signoff)](runs/routed.png)

The block is **not signed off**. `make signoff` (run r06) builds it from a clean checkout to a GDS
that passes DRC, LVS, IR drop, equivalence and the other sign-off checks, but it misses setup by
0.016 ns on one endpoint at the slow corner, and four clock pins see 153 ps of clock slew at the
typical corner against 150 ps. The outline's aspect ratio is an open item against the
requirements (see the plan, Floorplan).

The RTL is frozen at commit dd7cd69, with the outline fixed: core 3499.68 x 616.14 um, die
3519.84 x 638.82 um, aspect ratio 5.68:1, 51.7% starting utilization. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

The figures of run r06 come from `make signoff` on a clean checkout of commit 53f91cf.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.52 ns, setup met | -0.016 ns, 1 of 13,517 endpoints (context stepper) | sign-off, run r06 |
| Shift mode, every other corner | setup met | met (worst +0.81 ns, shift, slow) | sign-off, run r06 |
| Hold, slow and fast corners | met | met in both modes at every corner (worst +0.046 ns) | sign-off, run r06 |
| Register clock | 15.04 ns, asynchronous | met, crossings pass | sign-off, run r06 |
| Clock slew | sign-off limit | 153 ps at typical on 4 of 6,504 clock pins (limit 150 ps) | sign-off, run r06 |
| Clock tree | planned structure | insertion 2.57 ns mean, skew 0.455 ns at slow, 0.204 ns at fast; port registers 0.218 ns at slow | `make clock-report`, run r06 |
| Sample rate | 66.5 M/s, one sample per two cycles | 500 samples per 1000 cycles | bench `workload`, run r06 |
| Latency, coarse issue to port | at most 15 cycles | 13 cycles on the RTL and on the final netlist | `scripts/latency.py`, run r06 |
| Clock gating | at least 92% of flops | 97.9% (6,368 of 6,504) | `scripts/clock_gating_share.py`, run r06 |
| Power, typical corner | idle at most 15%, partial at most 40% of full | full 53.46 mW, partial 13.24 mW (24.8%), idle 4.31 mW (8.1%) | `scripts/power.py` on the final database and parasitics, run r06 |
| Static IR drop | at most 3% per rail | passes | sign-off, run r06 |
| DRC, LVS | clean, no waiver | DRC clean, LVS clean | sign-off, run r06 |
| Starting utilization | 52% | 51.7% | floorplan, run r06 |
| Outline | about 1.6:1, long side south | 5.68:1 (core 3499.68 x 616.14 um), open item | floorplan, run r06 |
| Pins, SRAM row | wide ports south, the rest west; one bank row north, pins south | as specified | `scripts/check_floorplan.py`, run r06 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, no routing violation | sign-off, run r06 |
| Coverage | 90% of lines and branches | passes, in CI | sign-off, run r06 |
| Mutants | sign-off's bars | pass (one known survivor, see the plan) | sign-off, run r06 |
| Cells | about 31,000 | 28,930 at synthesis, 43,610 routed (789,024 um2) | runs r05, r06 |

## Closed and open

Closed:
- Interface specification, plan and design review (`doc/`), reference model with unit tests and
  vectors (`model/`, `tests/cases/`), frozen RTL (`rtl/`) and the self-checking testbench (`tb/`).
- Constraints for both modes, and the flow from synthesis to GDS with scan stitching, a planned
  clock tree, hold repair at both corners and a post-route ECO stage (`flow/`).
- `make signoff`, run in full from a clean checkout (run r06), with `runs/signoff.csv` recorded.
- The project's own checks on the routed block: scan shift through all nine chains, four-state
  reset, latency, clock-gating share, power, floorplan and the clock report.

Open:
- Setup at the slow corner: -0.016 ns on one endpoint after one ECO round. A second round on the
  ECO's output stops with RSZ-0074 (run r05).
- Clock slew at the typical corner: 153 ps on four clock pins of the read return slices against
  150 ps. The clock-tree stage does not yet carry sign-off's clock slew limit.
- The outline's aspect ratio, which can't meet 1.6:1 with one row of eight banks at 52%.

Open items of the sign-off command and of the project's own checks stand in `signoff/pending`.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, the
sign-off command on the lock, design, bench, coverage and mutants, the flow from synthesis through
placement, the early sign-off run on the placed database, and the floorplan, clock-gating,
four-state reset, latency and scan shift checks. It takes about 8 minutes on 8 threads.

`make signoff` rebuilds the block from the checkout to GDS, runs `signoff run signoff/vts.toml`
in full with `--record`, and then the project's checks on the routed block. It takes about three
hours on 8 threads and runs outside CI. In run r06 the flow took 86 minutes, 48 of them in
detailed routing and the ECO, and the sign-off run 67 minutes, most of it DRC.

| Target | What it does |
|---|---|
| `make model-test` | Reference model unit tests (pytest) |
| `make function` | `signoff run signoff/vts.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `hold`, `groute`, `droute`, `eco`, `final` | Flow stages, each saving its database under `build/flow/`; a stage reruns only when the content of its inputs changes |
| `make flow-ci` | Flow through placement, early sign-off, floorplan check |
| `make gating-check`, `reset-check`, `latency-check`, `scan-check`, `power-check` | The project's own checks in CI |
| `make scan-final`, `latency-final`, `power-final`, `floorplan-final`, `clock-report` | The same checks, and the clock report, on the routed block |
| `make ci` | The test command |
| `make signoff` | Rebuild to GDS, sign-off and the checks on the routed block |

The project needs these tools, installed on the build machine: the `signoff` command,
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), and Python 3.11 with pytest (`.ci/run`
installs pytest). Build products go to `build/`.

| Folder | Contents |
|---|---|
| `doc/` | Interface specification, implementation plan, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench, SRAM model, clock-gate cell model |
| `model/` | Python reference model, its tests and the vector generator |
| `flow/` | Synthesis settings, OpenROAD stages, constraints |
| `scripts/` | The project's own checks and their simulation benches |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records and pictures |
