<!-- ========================================================================
     README.md
     Buddleia-WLD decode engine, status and build
     ======================================================================== -->

# Buddleia-WLD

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

![Routed block, run 016: M3 to M7](runs/016_routed.png)

The RTL of this version mends four defects that simulation found in the RTL
of 9fce622 (design review, DR35 to DR38): an image waiting in the token
buffer spilled with the SPILL_BASE and SPILL_PITCH of the next START,
side-image reads passed the last block row at heights of 16,381 to 16,384,
a START or ABORT sampled at the first `hclk` edges after `rst_n` fell got
OKAY and was lost, and pass 2 fell below its rate on copy-heavy images with
copies within the row. It also mends a fifth defect, found in the RTL of
14a5add (DR40): replay read a copy's first source word ahead too early when
the copy followed a one-pixel literal or cache entry, and the copy took the
word's old contents. The RTL of this version synthesizes to 221,649 cells
and 52,382.3 um2 with the macros (run 022), on the same die of 388.800 x
259.200 um. On it the design check, bench, coverage, mutants and the
four-state check pass (3cec2ec; the protocol models on b248ab6, whose
replay behaves cycle for cycle the same), and `lane_pixel_cycles` reads
2.00 on the extended workload case, with a span of 5,123 cycles against at
most 5,132 (2.04 on 9fce622).

Revision A0 is **not signed off** on this RTL. Run 016 gave SIGNOFF PASS
(28 checks passed, six not applicable) on the RTL of 9fce622, from the
files of 91d1699 judged from main at 3b27a38 with `--record` (runs/016,
section 4b), and the table's rows that name runs 015 and 016 describe that
layout, not the present RTL. Runs 018 to 021 laid out the RTL before DR40
(runs/018, runs/019 and runs/021). With each residual bank's port logic at
the bank (178e16e), run 020's placement read -48.4 ps of setup at SS and
its global route had no overflow, where runs 018 and 019 had left 31 and 51
overflows at the mouth of the port channel. The RTL of DR40's mend is laid
out by runs 022 and 023 (runs/022). Run 022, with run 020's files, placed
at -103.6 ps on 1,004 endpoints and -350.2 ps on its global routes, and
was stopped in its route stage. Run 023 starts every register from its
place in run 020's placement: -65.5 ps on 309 endpoints after placement,
no overflow and -129.7 ps on the global routes, and -69.6 ps on 19
endpoints after its clock stage, all at the master's `w_select` registers
behind `m_axi_wready`. It is not yet routed in detail, so the layout is not
closed. Revision B0 has not been made from it, and no release has been
made. Every miss is listed below and in signoff/pending. Each figure names
the run and commit that made it; the figures of runs 022 and 023 come from
the build folders flow_022 and flow_023 of commits e47e420 and 7165b2e.

## 1. Targets and measured results

The targets are the specification's (signoff/buddleia_wld.limits.toml,
signoff/buddleia_wld_b0.limits.toml and doc/specification.rst). Runs are
described in runs/. Run 015's stages ran the files of 21b6249 (synthesis to
placement), f17f8e1 (clock tree and route) and 0b333b1 (closing and final
stages), and its sign-off ran at 8484e9d, with the ir, clocks, routing,
macros and constraint checks run again at de15c8a. Run 016 takes run 015's
placement through the clock stage of e499778, the route stage of a03c24e
and the closing stage of a6bb490 (its route session of 6648e70), and
its final stage with Vt swaps ran the files of fdcc0fd, signed off at
562c989 (signoff 1.6d, 7 cores), again those of 6ffdd73 (DR31), and a
third time those of 91d1699 (run 016's branch; a752adb on main), with the
transition repair of flow/slew.tcl (DR33), whose full sign-off ran from
main at 3b27a38 (signoff 1.6d, 14 cores, folder s11_so016).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed WNS for the trial netlist | no worse than -47 ps (SS, `func`, scan, clock gates, OCV and uncertainty in) | -27.9 ps, TNS -52.6 ps, 10 failing endpoints, met (run 015); the mended RTL: -69.5 ps, TNS -11,681.8 ps, 555 endpoints (run 018), -77.5 ps, TNS -22,232.0 ps, 861 endpoints (run 019), -48.4 ps, TNS -2,796.9 ps, 188 endpoints (run 020; run 021 with a 35 um channel: -69.7 ps, 200 endpoints); the RTL of DR40's mend: -103.6 ps, TNS -24,307.5 ps, 1,004 endpoints (run 022), -65.5 ps, TNS -5,967.0 ps, 309 endpoints with the registers seeded from run 020 (run 023), missed | run 015, 21b6249; run 018, b248ab6; run 019, 0a82416; run 020, 178e16e; runs 022 (e47e420) and 023 (7165b2e) |
| Core clock after routing | 1.067 GHz (0.937 ns), setup met at SS in both modes | met: `func` +10.2 ps at SS, +107.2 ps at TT, +149.1 ps at FF; `shift` +1,089.0 ps at SS (the full sign-off on the final stage of fdcc0fd read -8.1 ps on 2 SRAM-to-SRAM endpoints before DR31's fix) | run 016 sign-off, final stage of 91d1699, 3b27a38 |
| Hold, 5 ps uncertainty (10 ps at macro inputs) | met at SS, TT and FF in both modes | met: +5.9 ps SS, +6.5 ps TT, +0.6 ps FF in both modes (+1.9 ps at FF before the flip-flop swaps of flow/slew.tcl); macro inputs +2.2 ps with 92 hold buffers (flow) | run 016 sign-off, final stage of 91d1699, 3b27a38 |
| Transition | 100 ps on every pin | met: no pin over at any corner, worst data pin 96.4 ps at SS (second final stage: 36 data pins over, worst 151.3 ps; run 015: 78) | run 016 sign-off, final stage of 91d1699, 3b27a38 |
| Cells | about 190,000 planned at `LANES` = 4, at most 380,000 | 221,649 after synthesis (run 022; run 020: 221,465; run 018: 219,853; run 015: 196,208); the size check passes on the synthesized netlist (its figure 2.2152e+05) | run 022 synthesis, e47e420 (the same netlist from 7d78979); sign-off size, folder s15_size |
| Outline | die area 100,273 to 101,281 um2, aspect 1.49 to 1.51 | 388.800 x 259.200 um (100,777 um2, 1.500), fixed since RTL freeze; 56.35% at the floorplan in run 020 (run 018: 56.21%; run 015: 53.04%) | run 020, 178e16e |
| SLVT share | at most 28% of cells | 0.5% (1,239 of 228,116) | run 016 final, `make check-layout`, 91d1699 |
| Hold buffers | under 10% of cell area | 1.28% (4,062 buffers) | run 016 final, `make check-layout`, 91d1699 |
| Clock skew, insertion | 47 ps over the registers, 500 ps (project's targets) | 131.1 ps and 625.4 ps at SS, 82.5 and 382.4 ps at FF (run 015: 59.7 and 537.5 ps at SS) | run 016 final, `make check-layout`, 91d1699 |
| Clock pins and port registers | 60 ps of clock-pin slew at TT, port registers within 5% of the period of the mean arrival | passes: 55.9 ps at TT (0 of 31,492 clock pins over), `clk` port registers within 30.3 ps of the mean at SS, 23.6 at TT, 21.0 at FF (0 of 1,253 over 46.85 ps) | run 016 sign-off clocks, 3b27a38 |
| Global route | no overflow | 0 overflow, 26.32% usage, 2,162,675 um (run 015); 26.20%, 2,154,166 um (run 016); the mended RTL: 31 overflows after all 30 congestion iterations, 33.36%, 2,691,230 um, setup -543.4 ps on the global routes (run 018); 51 overflows, 2,651,068 um (run 019, placement); with the port logic at the banks: 0 overflow, 29.17% usage, 2,379,568 um, -122.7 ps on the global routes (run 020, placement; `make judge-route`); the RTL of DR40's mend: 0 overflow after 16 extra iterations, 2,526,246 um, -350.2 ps (run 022), 0 overflow after 7, 31.10%, 2,515,006 um, -129.7 ps (run 023) | runs 015 (f17f8e1), 016 (a03c24e); run 018, route stage of 0a82416; runs 019 and 020, `make judge-route`; runs 022 and 023, the judging script on 4 threads |
| Detailed route | no router violation | 0 after the route stage, the closing stage and the final stage's route of 20 changed nets, no antenna; run 016 final: 1,755,439 um, 2,514,049 vias; sign-off's routing check: 0 opens of 230,146 nets, 0 shorts, 0 violations (run 015: 1,760,034 um) | run 016, 91d1699; sign-off 3b27a38 |
| DRC | no class of error beyond a stock block's | passes (203 of 1,014 windows; 96,850 markers in 17 rules that stock blocks break too) | run 016 sign-off, 3b27a38 |
| LVS | every pin and port on its net | passes | run 016 sign-off, 3b27a38 |
| Static drop | at most 3% per rail, fed at points 40 um apart on M9 | 1.97% (13.8 mV) on VDD and 2.23% (15.6 mV) on VSS, passes (run 014's old grid: 15.071% and 9.302%) | run 016 sign-off ir, 3b27a38 |
| `symbol_cycles` | at most 2.00 | 2.00 | sign-off bench, 3cec2ec, folder s15_front |
| `lane_pixel_cycles` | at most 2.00 | 2.00, span 5,123 cycles on `wl_lanes` with copies within the row (at most 5,132 gives 2.00; the RTL of 9fce622 reads 2.04) | sign-off bench, 3cec2ec (the same span on 99bc892, 0a82416 and dda748f) |
| `palette_pixel_cycles` | at most 1.00 | 0.87 | sign-off bench, 3cec2ec |
| Bench | every run passes, all runs under 40 s together | 16 of 16 items; 35.0 s of simulation (`rtl_simulation_s`) beside one placement and one clock stage (50.7 s on dda748f beside two placements); `copy_after_skip` fails on 14a5add with 174 wrong beats | sign-off bench, 3cec2ec, folder s15_front |
| Gate-level bench | every run passes on both netlists | 24 of 24 items (synthesized and final netlists of run 016) | run 016 sign-off, 3b27a38 |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | sign-off, 3cec2ec, folder s15_front |
| Mutants | 85% of all and 70% of control mutants caught | 96.7% and 100%, survivor 24 | sign-off, 3cec2ec, folder s15_front |
| Equivalence, rtl match | final netlist equal to the synthesized one and to the RTL | both pass; 80 of 97,587 compare points rest on 20,000 random cycles | run 016 sign-off, 3b27a38 |
| Scan shift | a pattern through every chain | 17 of 17 chains on run 016's final layout (run 015: 17 of 17) | `make scan-shift SCAN_STAGE=final`, final stage of 91d1699 |
| Four-state reset check | no control output unknown after reset | pass | `make four-state`, 3cec2ec |
| Full sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS on A0: 28 checks passed, six not applicable, 13,451 s on 14 cores; runs/signoff.csv renewed by `--record` (setup +0.010221 ns, hold +0.000646 ns, 141.574 mW, 1,755,440 um). B0 not run | run 016, final stage of 91d1699, from main at 3b27a38 |
| Hand-off views | GDS, LEF, Liberty a corner, netlist, SPEF, SDC a mode, for A0 and B0 | A0 built from run 016's final database (`make handoff`, about 20 min): LEF open over the five M7 bands (abstract check passes), SPEF, netlist, GDS, SDC of both modes, Liberty at SS, TT and FF, one session each; B0 views not built | run 016, final stage of 91d1699 |
| B0 ECO | 10 ps hold, 75 ps transition, setup met, at most 4% of instances | A0 at the B0 margins: 1,985 data nets over 75 ps, no clock pin, 65 hold endpoints short at FF (specification 15.3). Repair on run 016's final database (`make eco-repair`, 91d1699): 83 hold buffers, 2,822 transition buffers on 1,977 nets, 259 resized (3,164 cells, 1.4% of A0), 22 data pins over 75 ps, setup -40.1 ps at SS on 11 endpoints before routing; route ended by the out-of-memory handler beside A0's sign-off (third time); not signed off | run 016, 91d1699 |
| CI | under 60 minutes (aim 20) | 2,380 s on 9fce622, 2,091 s on 8a7a22a, 2,021 s on 833a38b; flow stopped at global placement | `.ci/run` |

## 2. What is closed and what is open

Closed, with the figures from the runs and commits in the table above:

- Every unit of the plan in RTL, with all 14 macros behind their wrappers, the
  unit clock gates, synchronizers and reset synchronizers, and the reference
  model (model/), checked pixel for pixel against Pillow's decoder on every
  case in tests/cases/ (`python3 tests/test_model.py`).
- The self-checking testbench: every run passes on the RTL, the three
  throughput figures meet their limits (the workload run fails a figure over
  its limit), and coverage and both mutant bars pass. Each of the four
  defects DR35 to DR38 has a bench run that fails on the RTL of 9fce622 and
  passes now (runs/018, section 1). A PALETTE record whose count differs
  from the palette size is error 7, with three bench cases.
- The protocol models (`make model`): the message model now has rows of two
  words and the extra row of a bank written behind its lane, and a new
  window model checks the deferred word write and its bypass; every passing
  model passes and each of the nine variants with a rule removed fails.
- The supply taps of A0 and B0 come from one list,
  signoff/buddleia_wld.power.toml, which both sign-off configurations
  include; `make power-sources` compares it with the pdn stage's grid. It
  matches the grids of runs 018, 020, 021 and 023, and fails on the list that B0's configuration
  held before (287 differing lines).
- Run 023's placement of the RTL of this version passes the floorplan and
  scan check (`make check`, 17 of 17 chains) and the early sign-off (lock,
  placement, exceptions, constrained, sdc; folder s15_early023), its grid
  matches the supply list (`make power-sources`), and the size check passes
  on its synthesized netlist (as on runs 020 and 021 of 178e16e).
- On the RTL of 9fce622 (run 016 and before): the size check, the rtl check
  with no retimed registers, the trial netlist's placed target (run 015:
  -27.9 ps against -47 ps), and A0's sign-off. Run 016's final stage of
  91d1699 gave SIGNOFF PASS (from main at 3b27a38, `--record`): +10.2 ps of
  setup at SS, +0.6 ps of hold at FF in both modes, no pin over 100 ps
  (worst 96.4 ps), and DRC, LVS, routing, the static drop, clocks, macros,
  power, equivalence, the rtl match, gate-level simulation and every other
  check pass. A0's hand-off views were written from that database.
- CI stops the flow at global placement, under 60 minutes (section 4).

Open (each stands in signoff/pending or below):

- A0 on the RTL of this version. Run 023 (RTL of e47e420, registers
  seeded from run 020's placement) is placed at -65.5 ps of setup at SS on
  309 endpoints (TNS -5,967.0 ps), its global route has no overflow but
  reads -129.7 ps on 995 endpoints (worst `far_read` to `slot_pipe`, as in
  run 020), and its clock stage leaves -69.6 ps on 19 endpoints, the
  master's `w_select` registers behind `m_axi_wready`, which clock 78 ps
  before the register that the port delays count from (runs/022, section
  4). Its route, closing and final stages have not run. Run 022, the same
  RTL placed without the seed, was 2.2 times worse in slack after
  placement, and its route stage's setup repair left `m_axi_wdata[112]` at
  -518.4 ps behind a 216 fF net, which flow/route.tcl now repairs
  electrically (runs/022, section 5). The seed is a file written from one
  placement; it keeps run 020's structure and does not remove the run to
  run spread of the placer. The placer puts the port registers of banks 0
  and 2 west of their macros and bank 1's below the channel's mouth, so
  section 11's port logic at the pins holds only for bank 3 (runs/021,
  section 2).
  No route, closing or final stage, hand-off view or full sign-off has finished
  on the mended RTL, so no check that needs a netlist or a layout
  (equivalence, the rtl match, gate-level simulation, structure,
  crossings, slack and the layout checks) has judged it. The crossing
  entries of both configurations were changed for the new reset
  synchronizer and are not yet checked.
- B0 has not been made from the new A0: no repair, route, sign-off or
  views. On run 016's A0 its repair (`make eco-repair`, 3,164 cells, 1.4%)
  left setup -40.1 ps at SS on 11 endpoints and 22 data pins over 75 ps
  before its route, and the route stopped with DRT-1231 at the SE pin of
  `u_color_cache.pending_value[450]` with no new cell near it (DR34); the
  detailed router (23 GB) and sign-off's routing check (15 GB and up to
  11.5 GB a tile) do not fit together in 47 GB, so they run one after the
  other.
- Clock skew and insertion against the project's 47 and 500 ps: 131.1 and
  625.4 ps at SS on run 016 (82.5 and 382.4 ps at FF). Run 015's tree read
  59.7 and 537.5 ps but left 6 clock pins over 100 ps; run 016's repeaters
  cleared those pins and left the leaves behind them late (DR29). Run 017's
  clock stage (13b1dc2, on run 016's placement) read 116.1 ps and 608.1 ps
  through `make cts` against 56.3 ps and 560.6 ps in a trial outside make
  (runs/017, section 6); the cause is not traced. Run 018 builds its tree
  with the files of 13b1dc2's rework.
- One `make signoff` from a clean checkout has not been run: from
  synthesis through both sign-offs it takes longer than one session on this
  machine (A0's sign-off alone took 3 h 44 min on run 016).
- The lane figure has nine cycles of margin on `wl_lanes`, and other draws
  of its mix, made outside the tree, read 5,121 to 5,124 cycles. The lanes
  and replay still run at exactly the same rate, so a turn or slot lost in
  a case unlike these is not made up.
- The bench's simulation time depends on the machine's load: 35.0 s on
  3cec2ec beside one placement, 50.7 s on dda748f beside two, against the
  40 s aim.
- Mutant survivor 24: lane 3's reset synchronizer first stage left unreset
  (argued equivalent, section 7.2 of the specification allows the lanes to
  leave reset one edge apart). The two hand-made changes of DR20 pass every
  bench run; both are argued to change nothing at the ports (a lane flag
  without its residual term can only end an abort a cycle sooner, and
  replay's queue is never empty at an image start), so no case fails on them.
- A palette image with no PALETTE record leaves its lookups waiting until an
  ABORT (specification section 5.2); nothing flags it.
- The bench case `aligned_words` catches a predictor fault only through the
  lanes' present timing.
- The Liberty views carry no derates; the top must apply the 5% and 10%
  derates itself (doc/integration.rst).
- CI took 2,380 s on 9fce622 (2,091 s on 8a7a22a) against an aim of 20 minutes.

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
| `make synth`, `make floorplan`, `make pdn`, `make scan`, `make place`, `make cts`, `make route`, `make close`, `make final` | flow stages into build/flow/, each redone when the content of its inputs changes; `make close` is the closing ECO on the routed database; `make final` swaps Vt on its extraction for setup and transition (no wire changes), mends the last data pins over the transition limit (faster flip-flops, buffers, a route of the changed nets), fills and streams it |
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
