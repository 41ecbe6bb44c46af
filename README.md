<!-- ========================================================================
     README.md
     Buddleia-WLD decode engine, status and build
     ======================================================================== -->

# Buddleia-WLD

**Status.** The last finished and signed-off layout is run 016, of the RTL
of 9fce622. That RTL has the five defects that the RTL of this version
mends (design review DR35 to DR38 and DR40), three of which give wrong
pixels or make the engine read and write outside its regions, so no
finished layout decodes correctly. The layout of this version's RTL is run
024 (runs/024), which has reached its clock stage (placement and clock stage equal to run 023's: -69.6 ps at SS on 19 endpoints after the tree, all behind m_axi_wready); its groute stage, with the move of the input-port gates (ac4838a), was started and not finished. A0 of this RTL is not signed
off, B0 is not made from it, and no hand-off view carries it. Each miss is
listed in section 2 and stands in signoff/pending:

- A0 of this RTL: no global, detailed or closing route, final stage, sign-off or hand-off view; every check that needs the final database stands in signoff/pending.
- B0 of this RTL: not made (no repair, route, sign-off or views).
- Clock skew and insertion against the project's 47 and 500 ps (last measured on run 016).

Buddleia-WLD is the WebP lossless decode engine of an image-transcoding
accelerator, which carries 16 of them. It takes the entropy-coded data of one
image and the prefix-code tables built by the upstream header parser, both on
64-bit AXI4-Stream inputs, and returns ARGB pixels on a 128-bit AXI4-Stream
output. Pass 1 decodes one symbol every two cycles into 34-bit tokens. Pass 2
replays the tokens into a four-row residual window with a color cache, and four
reconstruction lanes apply the inverse transforms, one row each. Residual rows
spill to a shared buffer over a 128-bit AXI4 master, and a 32-bit AHB-Lite port
carries configuration and status. The block is one flat ASAP7 level,
`buddleia_wld`, with 14 SRAM macros, timed at 1.067 GHz (`clk`) and 400 MHz
(`hclk`) in mode `func` and 100 MHz in mode `shift`.

![Routed block, run 016 (RTL of 9fce622): M3 to M7](runs/016_routed.png)

The logic of the RTL is that of e47e420. Against the RTL of 9fce622 it
carries each image's spill base and pitch in its control tokens (DR35),
widens the side-image row sums to 15 bits (DR36), synchronizes the core
reset into `hclk` with an asynchronous assertion (DR37), reworks replay and
the lanes for the pass-2 rate on copies within the row (DR38), and reads a
copy's first source word ahead only from distance 22, or 23 behind a
skipped one-pixel entry (DR40). Each mend has a bench case that fails on
the RTL before it.

## 1. Targets and measured results

The targets are the specification's (signoff/buddleia_wld.limits.toml,
signoff/buddleia_wld_b0.limits.toml and doc/specification.rst); runs are
recorded in runs/. Figures of this version's RTL come from run 024 (build
folder flow_024, flow files of 7165b2e to the clock stage, ac4838a from the groute stage) and from the sign-off groups
at 3cec2ec, whose RTL has the same logic. Layout figures marked "run 016"
are of the RTL of 9fce622, with the five defects: its final stage ran the
files of 91d1699 and its full sign-off ran from main at 3b27a38 (signoff
1.6d, 14 cores, folder s11_so016).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed WNS for the trial netlist | no worse than -47 ps (SS, `func`, scan, clock gates, OCV and uncertainty in) | this RTL: -65.5 ps, TNS -5,967.0 ps, 309 endpoints, 254,217 cells, missed; run 015 (RTL of 9fce622): -27.9 ps, met | run 024, 7165b2e to the clock stage, ac4838a from the groute stage; run 015, 21b6249 |
| Core clock after routing | 1.067 GHz (0.937 ns), setup met at SS in both modes | this RTL: not routed (after the clock stage: -69.6 ps, TNS -1,107.6 ps, 19 endpoints behind `m_axi_wready`, hold -3.1 ps); run 016: `func` +10.2 ps at SS, +107.2 ps at TT, +149.1 ps at FF, `shift` +1,089.0 ps at SS | run 024; run 016 sign-off, 3b27a38 |
| Hold, 5 ps uncertainty (10 ps at macro inputs) | met at SS, TT and FF in both modes | this RTL: not routed; run 016: +5.9 ps SS, +6.5 ps TT, +0.6 ps FF in both modes | run 016 sign-off, 3b27a38 |
| Transition | 100 ps on every pin | this RTL: not routed; run 016: no pin over at any corner, worst data pin 96.4 ps at SS | run 016 sign-off, 3b27a38 |
| Cells | about 190,000 planned at `LANES` = 4, at most 380,000 | 221,649 after synthesis, 52,382.3 um2 with the macros; the size check passes (its figure 2.2152e+05) | run 024 synthesis (the same netlist as run 022's); sign-off size, folder s15_size |
| Outline | die area 100,273 to 101,281 um2, aspect 1.49 to 1.51 | 388.800 x 259.200 um (100,777 um2, 1.500), a fixed setting | flow/settings.tcl |
| SLVT share | at most 28% of cells | this RTL: 605 of 254,217 cells (0.24%) after placement; run 016 final: 0.5% (1,239 of 228,116) | run 024; run 016, `make check-layout`, 91d1699 |
| Hold buffers | under 10% of cell area | run 016 final: 1.28% (4,062 buffers) | run 016, `make check-layout`, 91d1699 |
| Clock skew, insertion | 47 ps over the registers, 500 ps (project's targets) | run 016 final: 131.1 ps and 625.4 ps at SS, 82.5 and 382.4 ps at FF, missed | run 016, `make check-layout`, 91d1699 |
| Clock pins and port registers | 60 ps of clock-pin slew at TT, port registers within 5% of the period of the mean arrival | this RTL: after the tree, 1,254 port registers within -10.7 to +14.7 ps of the register mean (510.0 ps) at SS, clock stage's estimate; run 016: 55.9 ps at TT, port registers within 30.3 ps of the mean at SS (0 of 1,253 over 46.85 ps) | run 024 clock stage; run 016 sign-off clocks, 3b27a38 |
| Global route | no overflow | this RTL: not run on run 024 (run 023's placement judged: 0 overflow, 31.10%, 2,515,006 um, -129.7 ps); run 016: 0 overflow, 26.20%, 2,154,166 um | run 024; run 016, a03c24e |
| Detailed route | no router violation | this RTL: not routed; run 016: 0 violations, no antenna, 1,755,439 um; sign-off's routing check 0 opens of 230,146 nets, 0 shorts | run 016, 91d1699; sign-off 3b27a38 |
| DRC | no class of error beyond a stock block's | this RTL: not run; run 016: passes (96,850 markers in 17 rules that stock blocks break too) | run 016 sign-off, 3b27a38 |
| LVS | every pin and port on its net | this RTL: not run; run 016: passes | run 016 sign-off, 3b27a38 |
| Static drop | at most 3% per rail, fed at points 40 um apart on M9 | this RTL: not run; run 016: 1.97% (13.8 mV) on VDD, 2.23% (15.6 mV) on VSS | run 016 sign-off ir, 3b27a38 |
| `symbol_cycles` | at most 2.00 | 2.00 | sign-off bench, 3cec2ec, folder s15_front |
| `lane_pixel_cycles` | at most 2.00 | 2.00, span 5,123 cycles on `wl_lanes` (at most 5,132 gives 2.00) | sign-off bench, 3cec2ec |
| `palette_pixel_cycles` | at most 1.00 | 0.87 | sign-off bench, 3cec2ec |
| Bench | every run passes, all runs under 40 s together | 16 of 16 items; 35.0 s of simulation beside one placement and one clock stage | sign-off bench, 3cec2ec, folder s15_front |
| Gate-level bench | every run passes on both netlists | this RTL: 24 of 24 items on the synthesized netlist and on the scan database's netlist of run 024 (not the final netlist, which does not exist yet); run 016: 24 of 24 on its synthesized and final netlists | sign-off gatesim, folder so_early_net; run 016 sign-off, 3b27a38 |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | sign-off, 3cec2ec, folder s15_front |
| Mutants | 85% of all and 70% of control mutants caught | 96.7% and 100%, survivor 24 | sign-off, 3cec2ec, folder s15_front |
| Equivalence, rtl match | final netlist equal to the synthesized one and to the RTL | this RTL: both pass with the scan database's netlist of run 024 in place of the final one (16 of 107,559 compare points rest on 20,000 random cycles); run 016: both pass on its final netlist | sign-off equiv and rtl, folder so_early_net; run 016 sign-off, 3b27a38 |
| Crossings, structure | every crossing has its scheme; no latch, loop or bad net | this RTL: both pass on the scan database's netlist of run 024 (10 of 10 and 7 of 7 items), not yet on a final netlist | sign-off crossings and structure, folder so_early_cross |
| Scan shift | a pattern through every chain | this RTL: 17 of 17 chains on run 024's placement (`make check`), not yet on a final layout; run 016 final: 17 of 17 chains | `make check`, run 024; `make scan-shift SCAN_STAGE=final`, 91d1699 |
| Four-state reset check | no control output unknown after reset | pass | `make four-state`, 3cec2ec |
| Full sign-off in both modes | SIGNOFF PASS | this RTL: not run (no final database); run 016: SIGNOFF PASS, 28 checks passed, six not applicable, runs/signoff.csv renewed by `--record` | run 016, from main at 3b27a38 |
| Hand-off views | GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode, for A0 and B0 | this RTL: none; run 016's A0 views were built (`make handoff`); no B0 views | run 016, 91d1699 |
| B0 ECO | 10 ps hold, 75 ps transition, setup met, at most 4% of instances | this RTL: not made; on run 016's A0 `make eco-repair` left setup -40.1 ps at SS on 11 endpoints and 22 data pins over 75 ps (3,164 cells, 1.4%), and its route stopped with DRT-1231 (DR34); not signed off | run 016, 91d1699 |
| CI | under 60 minutes (aim 20) | 1,830 s on 4156205, 2,380 s on 9fce622; flow stopped at global placement | `.ci/run` |

## 2. What is closed and what is open

Closed, with the figures and runs of the table above:

- Every unit of the plan in RTL, with all 14 macros behind their wrappers, the
  unit clock gates, synchronizers and reset synchronizers, and the reference
  model (model/), checked pixel for pixel against Pillow's decoder on every
  case in tests/cases/ (`python3 tests/test_model.py`).
- The self-checking testbench: every run passes on the RTL, the three
  throughput figures meet their limits (the workload run fails a figure over
  its limit), and coverage and both mutant bars pass. Each of the five
  mended defects has a bench case that fails on the RTL before its mend
  (`spill_queued`, `tall_predictor` and `tall_cross`, the resets run, the
  workload run, `copy_after_skip`).
- The protocol models (`make model`): every passing model passes and each of
  the nine variants with a rule removed fails.
- The supply taps of A0 and B0 come from one list,
  signoff/buddleia_wld.power.toml, which both sign-off configurations
  include; `make power-sources` compares it with the pdn stage's grid.
- On the netlists of this RTL: the size check (synthesized netlist), and
  equivalence, the rtl match, gate-level simulation, crossings and
  structure with the scan database of run 024 standing in for the final
  netlist.
- On the RTL of 9fce622 only: A0's sign-off (run 016, SIGNOFF PASS) and its
  hand-off views.

Open (each also in signoff/pending):

- A0 of this RTL. Run 024 rebuilt run 023 from synthesis on a new machine and reproduced it exactly: synthesis 221,649 cells, placement -65.5 ps on 309 endpoints, clock stage -69.6 ps on 19 endpoints, hold -3.1 ps, 258,857 cells. The clock-stage misses are the path from `m_axi_wready` through its AND with `w_valid`, which stood 173 um south of the pin; the groute stage of ac4838a moves that gate to the pin (+10.3 ps on the path after repair_design, placement parasitics) and was started, not finished. Its global route, detailed route, closing and final stages and the full sign-off are left. On the scan database's netlist of run 024 the sign-off checks equiv, rtl, gatesim, crossings and structure pass; on the final netlist none has run.
- B0 of this RTL: not made. On run 016's A0 its repair left setup -40.1 ps at SS on 11 endpoints and 22 data pins over 75 ps, and its route stopped with DRT-1231 (DR34).
- Clock skew and insertion against the project's 47 and 500 ps: 131.1 and
  625.4 ps at SS on run 016 (82.5 and 382.4 ps at FF), the last layout
  measured; no build of the tree met both (DR29, runs/017).
- One `make signoff` from a clean checkout has not been run: from synthesis
  through both sign-offs it takes longer than one session on this machine.
- The lane figure has nine cycles of margin on `wl_lanes` (5,123 against
  5,132), and other draws of its mix, made outside the tree, read 5,121 to
  5,124 cycles. The lanes and replay run at exactly the same rate, so a turn
  or slot lost in a case unlike these is not made up.
- The bench's simulation time depends on the machine's load: 35.0 s on
  3cec2ec beside one placement, 50.7 s on dda748f beside two, against the
  40 s aim.
- Mutant survivor 24: lane 3's reset synchronizer first stage left unreset
  (argued equivalent, section 7.2 of the specification allows the lanes to
  leave reset one edge apart). The two hand-made changes of DR20 pass every
  bench run; both are argued to change nothing at the ports, so no case
  fails on them.
- A palette image with no PALETTE record leaves its lookups waiting until an
  ABORT (specification section 5.2); nothing flags it.
- The bench case `aligned_words` catches a predictor fault only through the
  lanes' present timing.
- The Liberty views carry no derates; the top must apply the 5% and 10%
  derates itself (doc/integration.rst).
- The register seed of placement (flow/place_seed.txt) is a file written
  from one placement; registers renamed by a later RTL change start
  unseeded, and the placer's spread between nearly equal netlists remains.
- CI took 1,830 s on 4156205 against an aim of 20 minutes.
- eco/ holds B0's scripted ECO, which runs on any final A0 database through
  `make eco-repair` and `make eco`; it last ran on run 016's final database
  (files of 91d1699). No ECO or metal-change patch of run 016's A0 is kept,
  because none was made.

## 3. Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` there is signed off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, KLayout's Python module, rumur (for `make model`), GNU
make, Python 3 and Pillow 13.0.0 (the committed vectors hold the output of its
libwebp encoder). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`
at run time.

## 4. Build and test

The test command is `.ci/run`. It installs what it uses (the apt packages
that are missing, and numpy and Pillow 13.0.0 in a Python environment of its
own, so nothing is read from the home folder) and runs the model check. The
sign-off groups lock, design, bench, coverage and mutants then run beside the
flow, which ends at global placement (`make global-place`). The early sign-off
(`make early PLACED=global-place`) and the floorplan and scan check
(`make check PLACED=global-place`) read the global placement database. CI
fails when any of these fails.

CI runs less of the flow than `make signoff` does, to stay within its time.
Its global placement starts, as the full flow's does, from the register
positions of flow/place_seed.txt, and is wirelength-driven, without the two
timing-driven rounds that took most of the 100 minutes from the start of placement to the
global placement database in run 013, and the flow stops there, before electrical repair, legalization and setup repair. What CI judges
at that point (constraints, taps, outline, keep-outs, pin sides, macro
orientation, M7 bands, supply layers and scan chains) depends neither on slack
nor on legal cell positions. A few cells still lie off the rows (129 of
195,640 in the run below), which the early tap rule allows. Slack, legal
placement and every stage after placement are judged only by the full flow
and `make signoff`.

The times of one CI run are listed below. It was run on commit dfc126b on
2026-12-25, from a fresh clone with an empty home folder and `THREADS=4`, on a
machine shared with other flow runs (an earlier run on 7c4672e took 2,913 s).
The sign-off groups ran beside the flow, so they add nothing to the total. At
45 minutes the run is still over the aim of 20 minutes, and synthesis and scan
insertion take half of it.

| Step | Time (s) |
|---|---|
| packages and Python environment | 18 |
| model check | 35 |
| synthesis | 932 |
| floorplan | 12 |
| power grid | 281 |
| scan | 439 |
| global placement | 581 |
| early sign-off | 376 |
| floorplan and scan check | 22 |
| sign-off groups lock, design, bench, coverage and mutants (beside the flow) | 693 |
| total | 2,703 |

The make targets are listed below.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`, `make cts`, `make groute` (global route and repair), `make route` (detailed route), `make close`, `make final` | flow stages into build/flow/, each redone when the content of its inputs changes; `make close` is the closing ECO on the routed database; `make final` swaps Vt on its extraction for setup and transition (no wire changes), mends the last data pins over the transition limit (faster flip-flops, buffers, a route of the changed nets), fills and streams it |
| `make handoff` | A0's hand-off views into build/flow/handoff/: LEF, SPEF, SDC of each mode, one Liberty view for each of SS, TT and FF, with the database, netlist and GDS; B0's as well once `make eco` has run |
| `make handoff-b0` | B0's hand-off views and touched-instance record into build/flow/handoff_b0/ |
| `make global-place` | global placement alone, wirelength-driven, into build/flow/global_place/ (the end of the flow in CI) |
| `make check` | floorplan and scan check of the placed database, or of the global placement with `PLACED=global-place` |
| `make judge-route` | global route of the placed database outside the stages (scripts/route_judge.tcl), into build/flow/judge/: congestion report, slack on the global routes; `make image` then marks the overflows |
| `make check-layout`, `make check-layout-faults` | layout check of the final database, and its planted faults |
| `make early` | `signoff run --early` on the placed database, or on the global placement with `PLACED=global-place` |
| `make signoff` | the whole sign-off of A0 and B0 and the project's own checks on both layouts; fails on any miss |
| `make model` | the protocol models in murphi/ |
| `make four-state` | four-state simulation (Icarus) of the outputs after reset |
| `make scan-shift` | shift simulation through every scan chain of the scan database, or of the final or B0 layout with `SCAN_STAGE=final` or `SCAN_STAGE=eco` |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

`build/` may be a link to a scratch folder; every result is rebuilt from the
committed files. OpenROAD runs with 8 threads unless `THREADS` is set.

## 5. Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the engine, one module per file |
| tb/ | the testbench and the behavioural SRAM models |
| model/ | the reference model, the header-parser model and the case generator |
| tests/ | the model check and the generated cases |
| murphi/ | the protocol models |
| constraints/ | the SDC of each mode |
| flow/, scripts/ | the flow by stage and the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
