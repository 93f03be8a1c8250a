# Sarabande-CR

Sarabande-CR is the upstream multi-user carrier-recovery block of a
point-to-multipoint coherent hub DSP. One instance recovers the carrier of 64
dual-polarization 16QAM subcarriers at 531.25 MBd, each from its own leaf
laser, and moves 32 symbols per cycle at 1.0625 GHz with no back-pressure. It
is built in ASAP7 as a top level, `sarabande_cr`, holding eight copies of one
hardened slice, `cr_slice`, with 64 SRAM macros on an SRAM release that
withdraws the `fakeram7_64x256` shape.

![sarabande_cr of the main branch: the top after routing, its two ECO rounds and the hold round (run sarabande_cr-14)](runs/sarabande_cr-14.png)

Release 1.0 is signed off. Run sarabande_cr-9 rebuilt both levels from a
clean checkout of fd52eea into an empty build folder (the top's stages to
detailed routing beside the slice's flow, against the committed slice
views, which the rebuilt ones then equalled byte for byte), and `make
signoff` ended `failed: none`: `SIGNOFF PASS cr_slice: 30 passed` and
`SIGNOFF PASS sarabande_cr: 30 passed`, in both modes at SS, TT and FF, and
every project check passed. `signoff run --release` then gave `SIGNOFF
PASS` at both levels, and `make release RELEASE=1.0` wrote the release at
commit 22fb6dc, signed off, with 34 files
(runs/sarabande_cr-9.rst; its layout picture is runs/sarabande_cr-9.png).

Release 1.1, which cuts full-load power, is not made. The main branch holds
release 1.1's changes (clock gates on the slice's correction table and
steal register, clock trees sized for power, the top's flow on the
committed slice views beside the slice's, ECO rounds without buffer
removal, the top's tree fixes of 29f192e and 67bf918, and ECO rounds that
copy a leaf clock driver beside any register more than 55 um from it and
time the `in_*` inputs 7 ps earlier in the hold round, 3eabd6d), and the
register port of 07ebb6f: it keeps an access that a `cfg_clk` reset cuts
until the DSP side has answered it, and drops that access while both resets
are asserted, so that it leaves power-up idle (doc/interface.rst, *Requests
that meet*). Run sarabande_cr-14 built both levels of that RTL from an
empty folder (runs/sarabande_cr-14.rst). Both levels sign off: `SIGNOFF
PASS cr_slice: 30 passed` and `SIGNOFF PASS sarabande_cr: 29 passed`, with
the top's setup +59.7 ps at SS, hold +3.15 ps at FF, port skew 35.6 ps at
SS against 47.05 ps and the worst clock-pin edge 38.1 ps at TT against 60
ps. Every project check of the run passes: flat timing (setup +15.57 ps at
SS, hold +3.14 ps at FF), flat skew (81.9 ps at SS, 86.4 ps at FF) and
insertion (559.8 ps at SS), SLVT share, IR sum, scan shift, floorplan, the
withdrawn macro and the four-state reset check. One target is missed:
standard-cell power at full load, 246.877 mW against 240.0 mW (estimate)
(`signoff/pending`, *Open items* below). Release 1.0's figures stand in the
table below, with the main branch's beside them in *Release 1.1 build*.

In release 1.0 the top meets setup by +13.7 ps at SS (an output, `scan_out[12]`; register
paths +33.8 ps) and hold by +8.1 ps at FF; no pin is over its slew limit,
port skew is 28.0 ps against 47.05 ps, and DRC, LVS, equivalence, RTL
comparison, IR, power and routing pass. Flat across the hierarchy, setup
is +8.17 ps and hold +4.42 ps at FF; the flat clk_dsp tree has 90.7 ps of
skew at SS (79.9 ps at FF) and 579.3 ps of insertion delay. Every database
of the rebuild that was compared equals, byte for byte, the one that the
earlier runs sarabande_cr-6 to -8 built from the same inputs. The slice's
layout picture is runs/sarabande_cr-9_cr_slice.png.

What was open at release 1.0 (none of it failed a target): the second ECO
round read its SPEF again after its edits, and the hold round corrected what
that misjudged (mended on the main branch: in run sarabande_cr-11 the hold
round starts with no hold miss, against -12.2 ps in release 1.0); the second
round's channel rule chains 15 buffers in the channels; two pairs of ECO
scripts repeat code (runs/sarabande_cr-9.rst, *What is left*).

## RTL freeze

The RTL was frozen at commit 809d08a. Four changes have been made since: at
893a473 the command bus carries its reset east with its stages, because
sign-off of run sarabande_cr-2 failed setup on the one reset copy that drove
all four stages; at 04587bf the column resets are kept as registers of their
own, because synthesis had merged the column-2 reset with the bus's copy of
the same stage and the merged register missed setup flat in run
sarabande_cr-3; at 30961fb the register port keeps an access that a
`cfg_clk` reset cuts until the DSP side has answered it, because the
testbench's cut writes (doc/bench.rst, *Cut writes*) found 35 of 45 such
writes lost; at 07ebb6f the register port drops that kept access while both
resets are asserted, because the four-state reset check found the kept
access's flops unknown at power-up (doc/checks.rst, *Four-state reset*).
Run sarabande_cr-14 comes from 07ebb6f, runs sarabande_cr-12 and -13
from 30961fb, runs sarabande_cr-4 to
-11 from 04587bf, sarabande_cr-3 from 893a473 and earlier runs from the
frozen one. An RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it names that
reason.

| level | die (um) | die_area_um2 | run |
|---|---|---|---|
| `cr_slice` | 125.28 x 125.28 | 15,695 | cr_slice-5, sign-off figure |
| `sarabande_cr` | 578.286 x 290.790 | 168,160 | sarabande_cr-1, sign-off figure |

The top's west column is 45 um wide, against the plan's 30, because the
statistics read-out overflowed M3 and M4 there at 30 um (run
sarabande_cr-trials-1, doc/floorplan.rst).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk_dsp setup, slice, routed, SS, extracted | 941 ps | +8.1 ps | sarabande_cr-9, slice sign-off, slack check |
| clk_dsp hold, slice, routed, FF, extracted | 0 ps | +5.9 ps | sarabande_cr-9, slice sign-off, slack check |
| clk_dsp setup, top, routed, SS, extracted | 941 ps | +13.7 ps in func mode (output `scan_out[12]` from `u_slice_3/scan_out[0]`), register paths +33.8 ps | sarabande_cr-9, sign-off slack check |
| clk_dsp hold, top, routed, FF, extracted | 0 ps | +8.1 ps at FF (strip register to strip register), +27.6 ps at SS | sarabande_cr-9, sign-off slack check |
| setup and hold across the hierarchy, flat | 0 ps | setup +8.17 ps at SS (`u_slice_3` scan output to `scan_out[12]`); hold +20.52 ps at SS, +4.42 ps at FF, +4.42 ps in shift mode at FF | sarabande_cr-9, `make check-flat-timing` |
| cfg_clk | 8 ns | +3.64 ns setup at SS and +10.5 ps hold at FF in its path group | sarabande_cr-9, sign-off timing reports |
| slew, capacitance, fanout | Liberty and SDC limits | slice: none over, worst slew 270.6 ps; top: none over, worst slew 310.6 ps at SS (`u_out_merge.g_slice[3].data_q[123]/D`), the slice input pins judged against the views' 320 ps limit; capacitance and fanout met | sarabande_cr-9, sign-off electrical check |
| port skew and clock-pin slew at the top | port skew at most 47.05 ps; clock-pin slew at most 60 ps at TT | port skew 28.02 ps at SS, 23.72 ps at TT, 28.20 ps at FF over 2,122 port registers; clock-pin slew 48.9 ps at TT | sarabande_cr-9, sign-off clocks check |
| DRC, LVS, routing | no judged DRC marker, LVS clean, no router violation | DRC: no judged marker on 36 of the slice's 169 windows and 348 of the top's 1,740; LVS and equivalence pass; no router violation | sarabande_cr-9, sign-off drc, lvs and routing checks |
| SLVT share of cells | at most 25% | slice 15.2% (7,339 of 48,377); top 8.8% (2,176 of 24,614); flat 14.8% (60,888 of 411,630) | sarabande_cr-9, `make check-slvt` |
| slice utilization | 52% | 54.1% of the slice core (cells, taps and macros; 50 to 58% allowed) | sarabande_cr-9, `make check-floorplan` |
| clk_dsp skew | at most 100 ps, flat | 90.7 ps at SS, 79.9 ps at FF | sarabande_cr-9, `make check-clock-tree` |
| clk_dsp insertion delay | at most 595 ps, flat | 579.3 ps at SS, 397.1 ps at FF | sarabande_cr-9, `make check-clock-tree` |
| static IR drop | 2.5% (0.7% slice, 1.8% top) | 0.734% on VSS and 0.659% on VDD, summed: slice 0.201% and 0.145%, top 0.534% and 0.513% (estimate) | sarabande_cr-9, `make check-ir-sum` |
| idle standard-cell power | at most 15% of full load | 5.9%: 17.714 mW idle against 300.590 mW at full load, standard cells of the whole hierarchy at TT; idle over the bench's `idle` window of 506 ns, full load over the `workload` window of 2,765 ns; glitches and activity outside the windows left out (estimate) | sarabande_cr-9, `make check-idle-power` |
| scan shift | every chain shifts | 4 slice chains (longest 1,169) and 34 top chains (longest 1,334) shift their traced length, on both levels' final databases | sarabande_cr-9, `make check-scan-shift` |
| no unknown control output after reset | none | none over 9,336 clk_dsp edges, 1,085 cfg_clk edges and 133 register reads | sarabande_cr-9, `make check-four-state` |
| throughput | 32 symbols per cycle | 32 | sarabande_cr-9, sign-off bench (`workload`) |
| loop update | within 16 cycles | 16 | sarabande_cr-9, sign-off bench (`workload`) |
| port-to-port latency | at most 78 cycles, unchanged by the rebank | 62 cycles, 58.34 ns at 941 ps (RTL), the same as derived for the withdrawn queue | sarabande_cr-9, sign-off bench (`workload`) |
| coverage and mutants | sign-off's bars (90% lines and branches, 85% of mutants, 70% in control logic) | slice 98.9% lines, 97.9% branches, 28 of 30 mutants, 20 of 20 in control; top 98.4%, 97.4%, 28 of 30, 19 of 20; the survivors in doc/bench.rst | sarabande_cr-9, sign-off coverage and mutants checks |
| withdrawn macro | none in any netlist or database | none in the synthesized netlists, placed and final databases of both levels, or the slice views | sarabande_cr-9, `make check-withdrawn` |
| slice cells | about 46,000 planned (the specification's corrected size at 4 lanes); the lock's ceiling 54,000 | 46,239 after synthesis, 48,377 placed | sarabande_cr-9, slice sign-off, size check |
| top cells | about 16,000 planned; the lock's ceiling 28,000 | 15,719 after synthesis, the slices counted as eight; 24,614 placed | sarabande_cr-9, sign-off size check |
| landing checks | all pass; aim 20 minutes | 16 passed, 0 failed in 14 min 59 s on a clean clone of 9991bb8 (the record of run sarabande_cr-14) with 8 cores and nothing heavy beside it, as .ci/run with an empty environment and HOME set to a folder that does not exist (the longest step, the top's function checks, 726 s); 16 passed, 0 failed in 32 min 39 s on a clean clone of 57c32ea with 4 cores, beside the top's first ECO round at 14 threads, as .ci/run with an empty environment and HOME set to a folder that does not exist (the longest step, the top's function checks, 1,462 s); 16 passed, 0 failed in 30 min 19 s on a clean clone of 07ebb6f with 4 cores, beside the top's flow at 6 threads and the slice's at 8; 16 passed, 0 failed in 18 min 1 s on a clean clone of d01eed9 with 8 cores and nothing heavy beside it, as .ci/run with an empty environment and HOME set to a folder that does not exist (the longest step, the top's function checks, 857 s); 16 passed, 0 failed in 27 min 39 s on a clean clone of 09541a1 with 4 cores, beside a top layout run, as .ci/run with an empty environment and HOME set to a folder that does not exist; 16 passed, 0 failed in 15 min 27 s on a clean clone of aefc018 with 8 cores and nothing heavy beside it, as .ci/run with an empty environment and HOME set to a folder that does not exist (the longest step, the top's function checks, 741 s); 16 passed, 0 failed in 40 min 1 s on a clean clone of e108c8f with 4 cores, beside a `make signoff` at 14 threads, as .ci/run with an empty environment and HOME set to a folder that does not exist (the longest group, the function checks, 2,374 s); at e0c7df3, with 8 cores and nothing beside it, 14 passed in 14 min 42 s | `make check` |

Release 1.0's static IR drop and its sign-off power count each slice at its
whole-run average (32.55 mW a slice over the bench's whole `workload` run of
65,336 ns, of which 2,765 ns are full-load traffic), not at full load: the
slice's sign-off configuration then had no power window, and the top counts
each slice with its own run's figure. At full load a slice draws about
69.8 mW, so those IR figures were judged at about half the full-load current.
Release 1.1 takes both levels' power and IR over the `workload` window.

Timing figures include the 5% derates, the 28 ps setup uncertainty and the
scan flops. Every figure that depends on SRAM timing or power rests on the
macros' typical-only views and is an estimate. The planned cell counts are
the specification's, corrected after the first synthesis for 4 lanes (from
the first estimate of 27,000 and 14,000); the lock's cell limits are a
ceiling of twice the first estimate, which sign-off's size bar reads at 1.5
times.

### Release 1.1 build (not released)

Run sarabande_cr-14 built the main branch from an empty build folder: the
slice at 3007293 (its inputs unchanged since), the top with the register
port of 07ebb6f and the ECO rounds of 57c32ea. The top's figures come
from its sign-off run with `--record`, the project checks from its
reports; the slice's sign-off in that run gave the figures of run
sarabande_cr-12, whose slice it rebuilt byte for byte. Release 1.0's
figures, from run sarabande_cr-9 as in the table above, stand beside
them.

| target | limit | release 1.0 | release 1.1 build | source |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | sign-off |
| top sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 29 checks | sign-off |
| clk_dsp setup, slice, SS | 0 ps | +8.084 ps | +13.133 ps | slice sign-off |
| clk_dsp hold, slice, FF | 0 ps | +5.91 ps | +5.343 ps | slice sign-off |
| clk_dsp setup, top, SS | 0 ps | +13.722 ps | +59.689 ps (`south_reset_n_q` to `u_out_merge.g_slice[1].data_q[39]`); outputs +62.177 ps (`scan_out[12]`) | top sign-off |
| clk_dsp hold, top, FF | 0 ps | +8.107 ps | +3.145 ps (`u_in_dist.g_slice[0].sc_q[0]` to the scan input of `u_in_dist.g_slice[4].sc_q[0]`) | top sign-off |
| port skew, top | at most 47.05 ps | 28.02 ps at SS | 35.588 ps at SS, 32.031 ps at TT, 30.422 ps at FF | top sign-off |
| clock-pin slew, top, TT | at most 60 ps | 48.9 ps | 38.134 ps at `u_stats.running_q[5]`, none of 3,958 pins over | top sign-off |
| flat setup and hold | 0 ps | setup +8.17 ps at SS; hold +4.42 ps at FF | setup +15.57 ps at SS (`u_in_dist.accepted` to `u_slice_6/stage0_data[121]`); hold +16.19 ps at SS, +3.14 ps at FF (`u_in_dist.g_slice[0].sc_q[0]` to `u_in_dist.g_slice[4].sc_q[0]`), +3.14 ps in shift mode at FF | `make check-flat-timing` |
| clk_dsp skew, flat | at most 100 ps | 90.7 ps at SS, 79.9 ps at FF | 81.9 ps at SS, 86.4 ps at FF | `make check-clock-tree` |
| clk_dsp insertion, flat | at most 595 ps | 579.3 ps at SS, 397.1 ps at FF | 559.8 ps at SS, 389.0 ps at FF | `make check-clock-tree` |
| static IR drop, VDD | 2.5% (0.7% slice, 1.8% top) | 0.659% (0.145% + 0.513%), slices at their whole-run average | 1.013% (0.231% + 0.782%), at full load | `make check-ir-sum` (estimate) |
| static IR drop, VSS | 2.5% (0.7% slice, 1.8% top) | 0.734% (0.201% + 0.534%), slices at their whole-run average | 0.726% (0.319% + 0.407%), at full load | `make check-ir-sum` (estimate) |
| slice power at full load, TT | | 69.83 mW (standard cells 34.4, macros 35.51) | 63.895 mW (standard cells 28.38, macros 35.51) | slice sign-off power (estimate) |
| top's own standard cells at full load, TT | | 26.05 mW | 19.46 mW (internal 11.93, switching 7.48, leakage 0.05); 530.6 mW for the whole block with the slices | top sign-off power (estimate) |
| standard-cell power at full load, whole block, TT | at most 240.0 mW (release 1.1) | 300.590 mW | 246.877 mW, 17.9% below release 1.0, 6.9 mW over the target (missed, see `signoff/pending`) | `make check-idle-power` (estimate) |
| macro power at full load, whole block, TT | | 283.137 mW | 283.143 mW; 530.020 mW in all | `make check-idle-power` (estimate) |
| idle standard-cell power | at most 15% of full load | 5.9% | 5.3%: 13.142 mW idle against 246.877 mW | `make check-idle-power` (estimate) |
| SLVT share of cells | at most 25% | slice 15.2%, top 8.8%, flat 14.8% | slice 16.9% (8,248 of 48,927), top 8.3% (1,940 of 23,453), flat 16.4% (67,924 of 414,869) | `make check-slvt` |
| scan shift | every chain shifts | 4 + 34 chains | 4 slice chains (longest 1,169) and 34 top chains (longest 1,328) shift their traced length | `make check-scan-shift` |
| no unknown control output after reset | none | none | none, in the held power-up (8,095 clk_dsp edges, 939 cfg_clk edges, 133 reads) and the shortest (7,959, 923, 133) | `make check-four-state` |
| floorplan, withdrawn macro | pass | pass | pass (slice utilization 53.8%) | project checks |

Open items of the main branch (run sarabande_cr-14):

* Standard-cell power at full load (`signoff/pending`): 246.877 mW against
  240.0 mW, after the three attempts of doc/power.rst.
* Thin hold margins at FF, all met: the top's sign-off reads +3.145 ps
  and flat timing +3.14 ps on one scan input path between two input
  registers, `u_in_dist.g_slice[0].sc_q[0]` to `u_in_dist.g_slice[4].sc_q[0]`
  (run sarabande_cr-13: +5.953 ps and +1.60 ps on other paths). The hold
  round repairs to 8 ps on the flow's own extraction, which read this path
  at least 4.8 ps better than sign-off does.
* The top's first ECO round in run sarabande_cr-14 met DRT-1231 on one pin
  and, after the cell move of 57c32ea, ended with 219 router violations
  that its own passes did not clear; the second round rerouted those nets
  and ended with none. Why the first round's router kept them was not
  found (runs/sarabande_cr-14.rst).
* Not run on this build: `signoff run --release`, `make views`, `make
  release`, `make power-breakdown` and `make boundary-paths`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, power plan, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAM macros, written from their Liberty pins |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated testbench cases (`make cases`) and hand-written bad inputs |
| `tb/` | self-checking top-level testbench |
| `flow/` | platform copy, slice and top implementation (ORFS), SDC by mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME`), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout
and Python 3.11. The flow never writes into the installed platform. `make
platform` copies it under `build/` without the withdrawn macro.

One fault of the installed OpenROAD shapes the top flow. FastRoute blocks
the layer above a macro's highest obstruction, so with the slice abstract as
written it finds no M7 over a slice (`make top-route-probe`,
doc/floorplan.rst). The top therefore reads a routing copy of the abstract
whose M6 obstruction stands as a routing blockage of the top over each slice
instead, and FastRoute serves placement, repair after global routing, the
clock layers and the ECO (`make top-eco`, then its hold round `make
top-hold`). Sign-off and the hand-off views
read the abstract as written.

## Use

The test command, which CI runs on every landing, is

    make check

It runs the model's self-test, checks that the committed cases match the
generator, copies the platform and sees the current-inputs check fail on its
bad case, and then three groups side by side on half the cores each: `signoff
run --only lock,design,bench,coverage,mutants` at both levels; the slice
through placement with its placed-database and floorplan checks and `signoff
run --early`; and the top's synthesis with its `signoff run --early`,
followed by the RTL simulations of reset width and clock gating (`make
check-reset-width`, `make check-clock-gating`).

The whole build and sign-off is

    make signoff

It rebuilds both levels from the committed files and judges them, in three
phases: the slice's flow (to GDS, ECO and views) and its `signoff run` on 8
threads, and beside it the top's flow up to detailed routing, which reads
the committed slice views (`views/cr_slice`); then the top's GDS, ECO and
hold rounds against the rebuilt slice and the top's `signoff run`; then every
project check, side by side. It lists every failed step. The top's sign-off
holds the committed views equal to the rebuilt ones, so a change that moves
the slice's views is built and committed first (`make
slice-handoff-commit`). From a clean build it takes hours: release 1.0's
build took 4 h 7 min (run sarabande_cr-9), and run sarabande_cr-12's side
by side build took 4 h 24 min to the end of the top's hold round.
Its failures are the next work.

A release is made after a `make signoff` with every step, by `signoff run
--release` at each level (own `--out`), `make views` and `make release
RELEASE=VERSION`, from a clean tree (doc/integration.rst, *Views*). Each flow stage reruns only when the content of its inputs changes
(doc/checks.rst, *Stage stamps*).

Other targets: `make cases` (regenerate the cases), `make bench` (all
testbench runs in Verilator), `make slice-gds`, `make slice-views`, `make
top-gds`, `make top-eco` and `make top-hold` (implementation), `make top-route-probe` (the
global-routing probe over a slice), `make top-picture`, `make slice-handoff`,
`make views` and `make release` (hand-off views and the release folder with
its manifest, doc/integration.rst), and the project's own checks
of the targets that `signoff` does not measure (`make check-four-state`,
`check-slvt`, `check-clock-tree`, `check-flat-timing`, `check-ir-sum`,
`check-idle-power`, `check-scan-shift`, `check-floorplan`,
`check-withdrawn`, `check-reset-width`, `check-clock-gating` and
`check-clock-gating-mutants`, described in doc/checks.rst), and two
measurements on the final databases, `make power-breakdown` (doc/power.rst)
and `make boundary-paths` (doc/checks.rst).
