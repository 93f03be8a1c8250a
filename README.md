# Sarabande-CR

Sarabande-CR is the upstream multi-user carrier-recovery block of a
point-to-multipoint coherent hub DSP. One instance recovers the carrier of 64
dual-polarization 16QAM subcarriers at 531.25 MBd, each from its own leaf
laser, and moves 32 symbols per cycle at 1.0625 GHz with no back-pressure. It
is built in ASAP7 as a top level, `sarabande_cr`, holding eight copies of one
hardened slice, `cr_slice`, with 64 SRAM macros on an SRAM release that
withdraws the `fakeram7_64x256` shape.

![sarabande_cr after routing and the ECO (run sarabande_cr-2)](runs/sarabande_cr-2.png)

The design is **not signed off**. Both levels have been taken from the frozen
RTL to a routed database and GDS, and each has had a full `signoff` run in
both modes. The slice is signed off: `SIGNOFF PASS cr_slice: 28 passed`
(run cr_slice-6, again on a clean rebuild). The top's second full run
(sarabande_cr-2, after the ECO stage on the routed top) ends `SIGNOFF FAIL`
with 23 checks passed. Three of its failures (drc, lvs, rtl) were only rows
of `signoff/pending` left from the first run, under which nothing failed any
more, and the record check failed on `runs/signoff.csv`, which held the first
run's figures; those rows are gone and the figures recorded since. The DRC
deck found no marker in its judged rules on the 348 of 1,740 windows it drew.
Its remaining misses are setup -36.6 ps at SS on 3 of 9,352 endpoints (the
reset copy `bus_reset_n_q` to the command bus), 123 pins over the slew limit,
and port skew of 57.3 ps against 47.05 ps on 2 of 2,122 port registers, which
the ECO's clock split caused. Equivalence, RTL comparison, LVS, routing, IR,
power, hold at every corner and clock-pin slew pass there. Flat across the
hierarchy, clk_dsp skew reads 261.6 ps, because the clock-tree stage hung one
register on a copy of a tap buffer that the balancing delay cells do not
reach (`signoff/pending`, row `clock-tree`). Every open item stands in
`signoff/pending`, and the run records in `runs/` say what each run showed
and what was not run.

## RTL freeze

The RTL is frozen at commit 809d08a, and every result in this README comes
from that RTL. From here on, an RTL change needs a reason from a report, a review
or a failing test, and the commit that makes it names that reason.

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
| clk_dsp setup, slice, routed, SS, extracted | 941 ps | +8.1 ps | cr_slice-6, sign-off slack check |
| clk_dsp hold, slice, routed, FF, extracted | 0 ps | +5.9 ps | cr_slice-6, sign-off slack check |
| clk_dsp setup, top, routed, SS, extracted | 941 ps | -36.6 ps on 3 of 9,352 endpoints (reset copy to the command bus) | sarabande_cr-2, sign-off slack check |
| clk_dsp hold, top, routed, FF, extracted | 0 ps | met at SS, TT and FF in both modes | sarabande_cr-2, sign-off slack check |
| setup and hold across the hierarchy, flat | 0 ps | setup -38.45 ps at SS; hold +20.50 ps at SS, +0.22 ps at FF, -2.41 ps in shift mode at FF (one scan input) | sarabande_cr-2, `make check-flat-timing` |
| cfg_clk | 8 ns | +3.58 ns setup at SS and +8.6 ps hold at FF in its path group | sarabande_cr-2, sign-off timing reports |
| slew, capacitance, fanout | Liberty and SDC limits | slice: none over, worst slew 270.6 ps; top: 123 pins over slew at SS (worst 653 ps), capacitance and fanout met | cr_slice-6, sarabande_cr-2, sign-off electrical check |
| SLVT share of cells | at most 25% | slice 15.2% (7,339 of 48,377); top 8.1% (1,860 of 22,931); flat 14.8% (60,572 of 409,947) | cr_slice-6, sarabande_cr-2, `make check-slvt` |
| slice utilization | 52% | 54.1% of the slice core (cells, taps and macros; 50 to 58% allowed) | cr_slice-6, `make check-floorplan` |
| clk_dsp skew | at most 100 ps, flat | 261.6 ps at SS, 177.3 ps at FF over 41,349 sinks, set by one register on a tap clone (98.2 ps at SS in sarabande_cr-1) | sarabande_cr-2, `make check-clock-tree` |
| clk_dsp insertion delay | at most 595 ps, flat | 576.1 ps at SS, 412.1 ps at FF | sarabande_cr-2, `make check-clock-tree` |
| static IR drop | 2.5% (0.7% slice, 1.8% top) | 0.669% on VSS and 0.606% on VDD, summed: slice 0.201% and 0.145%, top 0.469% and 0.461% at the workload's 284.24 mW (estimate) | cr_slice-6, sarabande_cr-2, `make check-ir-sum` |
| idle standard-cell power | at most 15% of full load | 5.6%: 16.652 mW idle against 298.509 mW at full load, standard cells of the whole hierarchy at TT (estimate) | sarabande_cr-2, `make check-idle-power` |
| scan shift | every chain shifts | 4 slice chains (longest 1,169) and 34 top chains (longest 1,326) shift their traced length, on both levels' final databases | cr_slice-6, sarabande_cr-2, `make check-scan-shift` |
| no unknown control output after reset | none | none over 9,336 clk_dsp edges | `make check-four-state` |
| throughput | 32 symbols per cycle | 32 | bench workload |
| loop update | within 16 cycles | 16 | bench workload |
| port-to-port latency | at most 78 cycles, unchanged by the rebank | 62, the same as derived for the withdrawn queue | bench workload |
| coverage and mutants | sign-off's bars | slice 98.9% lines, 97.9% branches, 28 of 30 mutants; top 98.4%, 97.4%, 28 of 30; both pass again in the full runs | doc/bench.rst (bench of cd2faf0), cr_slice-6, sarabande_cr-2 |
| withdrawn macro | none in any netlist or database | none in the synthesized netlists, placed and final databases of both levels, or the slice views | `make check-withdrawn` |
| slice cells | 27,000 planned | 46,239 after synthesis | cr_slice-5 |
| top cells | 14,000 planned | 15,777 after synthesis, the slices counted as eight | sarabande_cr-1 |
| landing checks | all pass | 12 passed, 0 failed in 31 minutes on a clean clone with 12 cores, at 820456b | `make check` |

Timing figures include the 5% derates, the 28 ps setup uncertainty and the
scan flops. Every figure that depends on SRAM timing or power rests on the
macros' typical-only views and is an estimate. The planned cell counts are
the specification's. The locked limits hold twice those counts (54,000 and
28,000), and `signoff/pending` lists that as a misstatement of the lock.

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
clock layers and the ECO (`make top-eco`). Sign-off and the hand-off views
read the abstract as written.

## Use

The test command, which CI runs on every landing, is

    make check

It runs the model's self-test, checks that the committed cases match the
generator, runs `signoff run --only lock,design,bench,coverage,mutants` at
both levels, takes the slice through placement, checks the placed database
and the floorplan, synthesizes the top, and runs `signoff run --early` at both
levels.

The whole build and sign-off is

    make signoff

It rebuilds both levels from the committed files (slice to GDS, ECO and
views, top to GDS and ECO), runs `signoff run` on each level in full and then every project
check, and lists every failed step. It takes hours, and its failures are the
next work. Each flow stage reruns only when the content of its inputs changes
(doc/checks.rst, *Stage stamps*).

Other targets: `make cases` (regenerate the cases), `make bench` (all
testbench runs in Verilator), `make slice-gds`, `make slice-views`, `make
top-gds` and `make top-eco` (implementation), `make top-picture`, and the project's own checks
of the targets that `signoff` does not measure (`make check-four-state`,
`check-slvt`, `check-clock-tree`, `check-flat-timing`, `check-ir-sum`,
`check-idle-power`, `check-scan-shift`, `check-floorplan`,
`check-withdrawn`, described in doc/checks.rst).
