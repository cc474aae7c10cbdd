# Channelbill-VTS

Channelbill-VTS (`vts`) is the quadrilinear volume texture sampler of a portable 3D-ultrasound
rendering processor. It steps ray segments through a fine and a coarse brick held in eight
parity-interleaved SRAM banks, and returns one filtered sample with its gradient every two cycles:
66.5 million samples per second at 133 MHz. It is one flat block of about 42,400 placed cells and
eight `RM_IHPSG13_2P_256x16_c2_bm_bist` two-port SRAMs on IHP SG13G2.

![Routed block (run r20)](runs/routed.png)

Release 1.6 is signed off: `make signoff` (run r20, on commit 8ac9938) gave `SIGNOFF PASS`, with
setup, hold, clock slew, electrical limits, IR drop, DRC and LVS met at every corner in both modes,
and the project's own checks passed on the routed block. The release run (`signoff run
signoff/vts.toml --release`) on its build also gave `SIGNOFF PASS`. The figures below are that
run's. Its flow stages were built from an empty build folder in a fresh clone holding the RTL and
flow of commits 7c0aa18 and 742ae8c, and `make signoff` at 8ac9938 kept them, since no stage's
inputs differ (runs/r20_release_1_6.rst). One requirement is not met, and sign-off does not judge
it: the outline is 5.68:1 against about 1.6:1 (see the plan, Floorplan). Main differs from commit
8ac9938 in documents, run records, the testbench and the fault replay check; its RTL and flow are
the same. Run r21, `make signoff` at commit c5728f8 over the same RTL and flow rebuilt from an
empty build folder on another machine, gave `SIGNOFF PASS` with the current testbench and every
figure equal to run r20's (runs/r21_bench_faults.rst).

Release 1.6 holds the core's delayed acknowledge and the register interface's start flag, so a
reset whose assertion reaches the register handshake's registers at different times can neither
have a cleared word answered with OKAY nor repeat a completed access (see Closed). Its flow builds
the scan enable tree in the clock tree's shape, and the published test control window for `clk`
is 2.0 to 6.6 ns after the edge.

The RTL was frozen at commit dd7cd69 with the outline: core 3499.68 x 616.14 um, die
3519.84 x 638.82 um, aspect ratio 5.68:1. Six changes followed (see the plan, RTL freeze): the
stepped position of the ray contexts, for a setup miss in run r06, one weight register in each
lerp unit, for the worst path of run r07, the register interface's ready synchroniser, for a core
reset that could hang the interface, the clock gate enables of the hold and read data registers,
the core's delayed acknowledge and the register interface's start flag, each for a reset fault at
the handshake. Releases are named by commit in the table under Releases.

## Targets and results

Every figure comes from run r20 (`make signoff` on commit 8ac9938, with the project's checks and
`make views` that it runs beside sign-off) unless the row says otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.52 ns, setup met | met, worst +0.340 ns (x lerp unit 1, `difference_q[6]` to `result[13]`) | sign-off |
| Shift mode | setup met | met, worst +1.150 ns at slow | sign-off and the views' timing reports |
| Hold, slow and fast corners | met | met in both modes at every corner, worst +0.051 ns at fast | sign-off |
| Register clock | 15.04 ns, asynchronous | met, crossings pass | sign-off |
| Clock slew | 150 ps at typical | 92.9 ps at the registers (sign-off), 93 ps at most over every clock pin with the SRAMs' (clock report) | sign-off and `make clock-report` |
| Clock tree | planned structure | registers: insertion 2.925 ns mean at slow, 2.600 to 3.267 ns (skew 0.666 ns), 0.415 ns skew at typical, 0.274 ns at fast; port registers within 0.289 ns of their mean; SRAM clocks 0.46 to 0.92 ns ahead of the registers they meet, by design | `make clock-report` |
| Sample rate | 66.5 M/s, one sample per two cycles | 500 samples per 1000 cycles | bench `workload` in sign-off |
| Latency, coarse issue to port | at most 15 cycles | 13 cycles on the final netlist | `scripts/latency.py` |
| Clock gating | at least 92% of flops | 97.7% (6,460 of 6,610 behind 136 gates) | `scripts/clock_gating_share.py` |
| Power, typical corner | idle at most 15%, partial at most 40% of full | full 49.22 mW, partial 11.96 mW (24.3%), idle 4.03 mW (8.2%) | `scripts/power.py` on the final database and parasitics |
| Static IR drop | at most 3% per rail | 0.131% on VDD, 0.133% on VSS | sign-off |
| DRC, LVS | clean, no waiver | DRC clean (the kit's decks with their extra rules, 30 minutes), LVS clean | sign-off |
| Antennas | the kit's rules | pass; also with a junction counted only where it joins the net | sign-off, `make antenna-final` |
| Starting utilization | 52% | 52.1% | floorplan |
| Outline | about 1.6:1, long side south | 5.68:1 (core 3499.68 x 616.14 um), open item | floorplan |
| Pins, SRAM row | wide ports south, the rest west; one bank row north, pins south | as specified | `scripts/check_floorplan.py` |
| Read capture registers | within 50 um of wire of their SRAM pin (plan) | all 128, worst 33.2 um | `scripts/check_floorplan.py` on the final database |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as specified, no routing violation | sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off |
| Mutants | sign-off's bars | 30 of 30 caught, 20 of 20 in control logic (two equivalent mutants replaced by proof) | sign-off |
| Cells | about 31,000 | 29,085 at synthesis (sign-off's count), 42,398 routed (775,012 um2) | sign-off and final report |

### Release 1.6 against release 1.5

The power figures are `scripts/power.py` and `scripts/clock_power.py` on each run's final
database; the others are sign-off's, the clock report's and the project's checks'.

| Figure | Release 1.5 (run r17) | Release 1.6 (run r20) |
|---|---|---|
| Full load, typical corner | 48.98 mW | 49.22 mW (+0.5%) |
| Partial | 11.97 mW (24.4%) | 11.96 mW (24.3%) |
| Idle | 4.08 mW (8.3%) | 4.03 mW (8.2%) |
| Clock network at full load | 20.60 mW | 20.58 mW |
| Sign-off `power_mw` (cells and SRAM, whole `workload` run) | 64.135 mW | 64.350 mW |
| `clk` insertion at the registers at slow, mean | 2.905 ns | 2.925 ns |
| `clk` register skew at slow, typical, fast | 0.744, 0.483, 0.338 ns | 0.666, 0.415, 0.274 ns |
| Port register skew at slow (sign-off) | 0.314 ns | 0.336 ns |
| Setup slack, slow corner | +0.069 ns | +0.340 ns |
| Hold slack, fast corner | +0.055 ns | +0.051 ns |
| Clock pin slew at the registers, typical corner (sign-off) | 95.1 ps | 92.9 ps |
| Static IR drop, VDD and VSS | 0.126%, 0.140% | 0.131%, 0.133% |
| Cells at synthesis, routed | 29,151, 42,480 | 29,085, 42,398 |
| Test control window, `clk`, measured at the narrowest | 2.043 to 6.188 ns | 1.977 to 6.619 ns |
| Test control window, `clk`, published | 2.1 to 6.1 ns | 2.0 to 6.6 ns |
| Test control window, `axi_clk`, measured at the narrowest | 0.221 to 12.849 ns | 0.106 to 12.846 ns |
| Test control window, `axi_clk`, published | 0.3 to 12.8 ns | 0.2 to 12.8 ns |
| Core reset's assertion spread at slow, limit 3.76 ns | not measured | 1.986 ns over 800 reset pins |

The RTL changes added two registers, and the rebuilt scan enable tree has 1,008 buffers (21 of
them `sg13g2_buf_16` in its trunk and branches) in place of placement repair's 1,210, so placement
and the clock tree moved. The worst setup path is now in
a lerp unit at +0.340 ns, and the `clk` window ends 0.43 ns later than release 1.5's. Full-load
power rose by 0.24 mW, outside the clock network, whose power fell by 0.02 mW. The scan enable tree
holds still in functional operation, so it adds only leakage.

## Releases

A release is the commit that a `make signoff` run was built from, with that run's verdict and
the release run's on the same build. The record commit holds the run's figures.

| Release | Built from | Record | Run | Verdict | What changed |
|---|---|---|---|---|---|
| 1.0 | 0b2c9ab | b41c019 | r07 | `SIGNOFF PASS`, release run `SIGNOFF PASS` | First sign-off |
| 1.1 | c6f6a9d | 7782bfd | r09 | `SIGNOFF PASS`, release run `SIGNOFF PASS` | Read-capture registers under their SRAM pins, one weight register in each lerp unit, a diode at each SRAM input, Metal5 capacitance in global-route estimates |
| 1.2 | a2aa0ef | 1ad2937 | r10 | `SIGNOFF PASS`, release run `SIGNOFF PASS` | Bench checks that catch every drawn mutant at seeds 1 and 2, the timing exceptions traced by endpoint group with assertions on the crossing data, scan shift timing models and a check of the views' GDS; the same layout as 1.1 |
| 1.3 | 32b4edc | 39382b9 | r15 | `SIGNOFF PASS`, release run `SIGNOFF PASS` | Clock network power: leaf buffers sized to their registers, the tree in `sg13g2_buf_4` with half-full leaves merged, the SRAM clocks left early; read capture registers held while hold repair legalizes; views' constraints for each mode at each corner. Full load 53.10 to 48.15 mW, clock network 24.66 to 20.02 mW |
| 1.4 | 505c7a1 | 0efb078 | r16 | `SIGNOFF PASS`, release run `SIGNOFF PASS` | A core reset reaches the register interface only through its ready synchroniser, so it can no longer hang the interface; the reset crossing check; the test control window check against the published limits, with wire scaling; placement repair in a session of its own; views' constraints chosen with parasitics. Full load 48.57 mW |
| 1.5 | eae4a8a | 5d8532b | r17 | `SIGNOFF PASS`, release run `SIGNOFF PASS` | No reset's assertion can open the hold or read data gate; the reset crossing check judges those enables on the RTL and on the routed netlist; the read data crossing assertion at the core reset boundary; the bench sweeps a core reset across register reads and writes. Full load 48.98 mW |
| 1.6 | 8ac9938 | c26a221 | r20 | `SIGNOFF PASS`, release run `SIGNOFF PASS` | The core's acknowledge one edge after the access and the register interface's start flag, so neither reset can have a cleared word answered OKAY or a completed access repeated; reset skew benches and the reset spread check; the scan enable tree rebuilt after the clock tree. Full load 49.22 mW |

Run r18 (commit ea3337b, with the core's delayed acknowledge alone) also gave `SIGNOFF PASS` in
`make signoff` and in its release run, but was not released, since run r20 holds both mends and a
wider test control window (runs/r18_delayed_acknowledge.rst).

## Closed and open

Closed:
- Interface specification, plan, design review and integration notes (`doc/`), reference model
  with unit tests and vectors (`model/`, `tests/cases/`), the RTL (`rtl/`) and the
  self-checking testbench (`tb/`).
- Constraints for both modes, and the flow from synthesis to GDS with scan stitching, read-capture
  registers placed under their SRAM pins, a planned clock tree held to sign-off's clock slew
  limit, a scan enable tree rebuilt in the clock tree's shape, hold repair at both corners,
  antenna diodes at the SRAM inputs and a post-route ECO stage that runs its rounds until timing
  and limits are met (`flow/`).
- `make signoff` on commit 8ac9938 over flow stages built from an empty build folder (run r20),
  with `runs/signoff.csv` recorded, the hand-off views with their read-back (`make views`), and
  the release run on its build (runs/r20_release_1_6.rst).
- A core reset reaches the register interface only through its ready synchroniser, which only the
  register interface reset clears, and the interface specification (Reset) gives the outcome at
  the boundary in `axi_clk` edges. `make reset-crossing-check` fails where a register of one clock
  reads a register that the other domain's reset clears other than through a synchroniser's first
  stage; it fails on the RTL of release 1.3 with 47 register bits. The bench fails any access that
  transfers before the restart after a register interface reset ends.
- No reset's assertion can load a register that the other domain reads: the hold gate and the
  core's read data gate are each enabled by an AND of registers that the reset takes towards 0.
  The reset crossing check also fails where such a register's load enable has a path from a
  register that its own reset clears with the polarity that raises it, on the RTL
  (`make reset-crossing-check`) and on the routed netlist (`make reset-crossing-final`). Both fail
  on release 1.4, through the register interface's `state` and the core's `acknowledge`.
- A reset whose assertion reaches the handshake's registers at different times can neither have a
  cleared word answered with OKAY nor repeat a completed access. The core raises its acknowledge
  from a register `served` one edge after the access, and the register interface raises its
  request only while a register `starting` marks START. `make reset-skew-check` (core reset,
  4,800 reads) fails on release 1.5's RTL with 12 reads answered OKAY with 0x00000000, and `make
  reset-skew-axi` (register interface reset, 600 commits) fails on a port without `starting` with
  16 commits repeated; both pass now and run in CI and the final checks. The assertion
  `acknowledge_after_access` fails in every bench run on release 1.5's RTL. `make reset-spread`
  times each reset's assertion spread on the routed block against half its clock's period, and
  fails with the parasitics scaled by 4.
- The crossing assertion on the read data allows a read taken after a core reset has cleared the
  acknowledge, as long as the read data has not changed since the acknowledge rose, and a new
  assertion holds the core's read data gate closed while the acknowledge is high. The `core_reset`
  bench run sweeps a core reset across 31 register reads and 16 writes and judges each response by
  the interface specification's edge rule; `make crossing-check` fails unless some read is taken
  after a core reset.
- The clock network's power split by level and by register group, with each group's open-gate and
  change edges (`scripts/clock_power.py`, plan, Clock network power), on the routed block and on
  the clock tree stage, and the fixes it pointed to: leaf sizing, the tree in `sg13g2_buf_4`,
  merged leaves and early SRAM clocks, each judged on the clock tree or hold stage before routing
  and carried to sign-off (runs r11, r13, r15).
- The project's own checks on the routed block: scan shift through all nine chains, four-state
  reset, latency, clock-gating share, power with its activity, floorplan with the read-capture
  distance, the strict antenna reading, the clock report at three corners, the test control
  window against the limits that the integration notes publish, with the parasitics scaled by
  0.88 and 1.12 as well (it fails on release 1.3's layout against that release's 1.8 ns), the reset
  crossing check on the RTL and on the routed netlist, both reset skew benches, the reset spread,
  the committed table of timing exceptions compared with the routed block, and the clock
  network's power by level.
- Bench checks of the register interface's restart after a reset and of the time at which a held
  fill beat is released, which catch the four mutants that survived at seeds 1 and 2 (plan,
  Verification).
- Bench phases for two one-line RTL faults that passed every check: the `config` run writes to
  every address outside the staging registers and `SLOT_COMMIT` and then reads all 64 addresses,
  and the `core_reset` run sets every writable register bit, with one slot active and one
  committed, before a core reset and reads every register after it. `make fault-replay` (in `make
  ci`) builds the bench with each fault listed in `tests/faults.toml` (a core reset that leaves
  `ORIGIN_Z`'s face clamp flags, a write address that loses bit 7) and fails unless a named run
  fails on it; with the bench of commit 28762a2 it fails on both.
- The timing exceptions traced by endpoint group (`doc/exception_table.rst`, plan, Timing
  exceptions), and assertions on the register handshake's held data in `make crossing-check`.
- Scan shift timing models beside the functional ones, and a check of the views' GDS against the
  one that sign-off reads (integration notes, Views).

No ECO script or metal-change patch exists for any layout; every release was built by the flow.

Open:
- The outline's aspect ratio, which can't meet 1.6:1 with one row of eight banks at 52% (plan,
  Floorplan). It stands in `signoff/pending`.
- Full-load power was to fall 10% from release 1.2, to 47.8 mW. Release 1.3 gave 48.15 mW
  (run r15), release 1.4 48.57 mW (run r16), release 1.5 48.98 mW (run r17), and release 1.6
  gives 49.22 mW (run r20), 1.42 mW above, since each RTL change moved placement and the clock
  tree. What is left of the clock network is mostly fixed by the registers that capture at full
  load: in run r20 their clock pins take 9.99 mW and the clock wires 3.40 mW of its 20.58 mW. Four
  changes were carried to sign-off: leaf sizing (run r11, 49.65 mW), the tree in `sg13g2_buf_4`
  with merged leaves (run r13, 48.80 mW), early SRAM clocks (run r15), and with them a clock gate
  of its own for each bank's write address and data (run r14, 48.97 mW), whose netlist change
  moved placement and hold repair by more than it saved, so it was taken out. Repacking the leaves
  and sizing the data path down were judged on run r13's clock tree stage and not taken (plan,
  Clock network power).
- Release 1.0 (run r07) places 91 of the 128 read-capture registers farther than the plan's
  50 um of wire from their SRAM pin (worst 543 um), and the strict antenna reading finds two nets
  into bank 0's SRAM at cumulative ratios of 231.8 and 261.4 against 200 on its GDS. Releases
  1.1 to 1.6 have neither miss.
- The clock tree of release 1.6 is better balanced than release 1.5's but not as well as release
  1.3's: register skew at slow is 0.666 ns against 0.744 and 0.536 ns. The tree stage ended with
  its worst clock pin at 0.174 ns at slow against its aim of 0.135 ns; on the routed block no
  clock pin reads over 0.150 ns at any corner (0.137 ns at slow). Hold at fast has 51 ps of
  margin, on the tap crossbar's return parity registers.
- Sign-off holds `scan_en` and `test_mode` constant in both modes and does not time their
  changes, and the flow times no hold from them. `make test-control-window` times them on the
  final database instead, against the limits in the integration notes: in run r20 the narrowest
  window is 1.977 to 6.619 ns after a rising edge of `clk` at the pin, at slow with the parasitics
  scaled by 1.12, around the published 2.0 to 6.6 ns, and for `axi_clk` 0.106 to 12.846 ns around
  0.2 to 12.8 ns. The window moves with each layout, so the published limits change with it
  (release 1.5: 2.1 to 6.1 ns and 0.3 to 12.8 ns).
- The core's `ready` can still rise for one core edge when a second core reset reaches
  `request_sync` before `ready` while the core is recovering from a first one. The register
  interface can then only raise a request that the core ignores or answer SLVERR, which the
  interface specification's Reset rule allows. Found by reasoning; no test shows it (plan,
  Verification).
- The reset skew benches force the early registers in simulation at a fixed 0.40 ns; they do not
  take the spread from the routed block, whose figures `make reset-spread` checks separately.
- The crossing assertions run on the RTL only, from one seed and without delays. The argument that
  the register file's nine clock-gate enables can't glitch from a changing hold register was
  checked once in a timer session and is not a committed check.
- Built with Verilator's random initial values (`+verilator+rand+reset+2`), the bench's `config`
  run fails on the RTL for some seeds, with registers reading random values after reset. Two-state
  simulation applies an asynchronous clear only at an edge of the reset net. When the core reset
  synchroniser's stages start at 0, `rst_n` asserted before `clk` runs gives the registers behind
  it no edge, and those registers sit behind clock gates that stay closed in reset, so they keep
  their random start values. Silicon and four-state simulation clear them by level, so the RTL
  needs no change. Sign-off's RTL runs do not use that option, and its netlist runs from random
  values pass.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, the
sign-off command on the lock, design, bench, coverage and mutants, the flow from synthesis through
placement, the early sign-off run on the placed database, and the floorplan, clock-gating,
four-state reset, reset crossing, reset skew (both parts), latency and scan shift checks, the
crossing assertions and the fault replay. On a clean clone of commit c5728f8 it took 5.4 minutes
on 8 threads with an empty `HOME`, on the machine of run r21.

`make signoff` rebuilds the block from the checkout to GDS, then runs `signoff run
signoff/vts.toml` in full with `--record` on 8 threads and, beside it on 4 threads, the project's
checks on the routed block and `make views`. It runs outside CI. In run r20 the flow took
36 minutes from synthesis to GDS, and the sign-off run 30 minutes, most of it DRC.

| Target | What it does |
|---|---|
| `make model-test` | Reference model unit tests (pytest) |
| `make function` | `signoff run signoff/vts.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `hold`, `groute`, `droute`, `eco`, `final` | Flow stages, each saving its database under `build/flow/`; a stage reruns only when the content of its inputs changes |
| `make flow-ci` | Flow through placement, early sign-off, floorplan check |
| `make gating-check`, `reset-check`, `latency-check`, `scan-check`, `power-check` | The project's own checks in CI |
| `make scan-final`, `latency-final`, `power-final`, `floorplan-final`, `clock-report` | The same checks, and the clock report at three corners, on the routed block |
| `make clock-power-final` | The clock network's power by level and by register group on the routed block, from `power-final`'s activity |
| `make power-cts`, `clock-power-cts` | The power figures and the clock network's split on the clock tree stage, with clocks propagated over placement estimates, for judging a tree before routing |
| `make test-control-window` | The time after a clock edge in which `scan_en` and `test_mode` may change, at slow and fast, on the routed block with its parasitics as extracted and scaled by 0.88 and 1.12; fails unless the integration notes' limits lie inside it |
| `make antenna-final` | The kit's antenna rules on the final GDS, with a diode or junction counted only where it joins the net |
| `make views` | Hand-off views of the routed block in `build/views/`, with their timing reports and read-back |
| `make reset-crossing-check` | Fails where a register of one clock reads a register that the other domain's reset clears, other than through a synchroniser's first stage, or where a register read by the other domain has a load enable that its own reset's assertion can raise, on the elaborated RTL |
| `make reset-crossing-final` | The same check on the routed netlist, with each cell's Liberty function |
| `make reset-skew-check`, `reset-skew-axi` | The register file in Icarus Verilog with a core reset, or a register interface reset, that reaches some of its registers 0.40 ns before the others; each access is judged by the interface specification's Reset rule |
| `make reset-spread` | Each reset's assertion spread from its synchroniser to every reset pin on the routed block, at slow and fast, against half its clock's period |
| `make crossing-check` | The testbench on the RTL with assertions that the register handshake's held data stays still while the other clock may load it |
| `make fault-replay` | The testbench on the RTL with each one-line fault of `tests/faults.toml` in turn; fails unless a named run fails on each, or if a run fails without it |
| `make exception-table`, `exception-check` | Write the table of timing exceptions by endpoint group (`doc/exception_table.rst`) from the routed block, or compare the committed table with it |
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
| `tests/` | The model's sample vectors, and the one-line RTL faults that `make fault-replay` replays |
| `scripts/` | The project's own checks and their simulation benches |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table, run records and pictures |
