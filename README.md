# Sarabande-CR

Sarabande-CR is the upstream multi-user carrier-recovery block of a
point-to-multipoint coherent hub DSP. One instance recovers the carrier of 64
dual-polarization 16QAM subcarriers at 531.25 MBd, each from its own leaf
laser, and moves 32 symbols per cycle at 1.0625 GHz with no back-pressure. It
is built in ASAP7 as a top level, `sarabande_cr`, holding eight copies of one
hardened slice, `cr_slice`, with 64 SRAM macros on an SRAM release that
withdraws the `fakeram7_64x256` shape.

![cr_slice after placement (run cr_slice-1)](runs/cr_slice-1.png)

The design is **not signed off**. Both levels are placed at full size on
their floorplans. The slice has a clock tree and a first detailed route; the
top's tree and routing, the views, GDS and the full sign-off runs are the next
work. Every open item stands in `signoff/pending`, and the run records in
`runs/` say what each run showed.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk_dsp, slice, placed, SS, ideal clocks | 941 ps | WNS 0 ps (worst slack +8.9 ps) | cr_slice-1 |
| clk_dsp, top, placed, SS, ideal clocks | 941 ps | WNS -22.8 ps, TNS -285 ps, with strip registers held beside their pins | sarabande_cr-place-9 |
| cfg_clk | 8 ns | not timed after routing yet | |
| SLVT share of cells | at most 25% | 15.4% of the placed slice | cr_slice-1 |
| clk_dsp skew | at most 100 ps | no tree built yet | |
| clk_dsp insertion delay | at most 595 ps | no tree built yet | |
| static IR drop | at most 2.5% | not run yet | |
| idle standard-cell power | at most 15% of full load | 6.5%, an estimate from flop counts (doc/power.rst) | |
| throughput | 32 symbols per cycle | 32 | bench workload |
| loop update | within 16 cycles | 16 | bench workload |
| port-to-port latency | at most 78 cycles, unchanged by the rebank | 62, the same as derived for the withdrawn queue | bench workload |
| withdrawn macro | none in any netlist or database | none in the slice netlist and placed database | cr_slice-1 |
| slice cells | 27,000 planned | 46,352 after synthesis | cr_slice-1 |
| top cells | 14,000 planned | 15,530 after synthesis | sarabande_cr-place-2 |
| landing checks | all pass | 12 passed, 0 failed in 62 minutes on a clean clone | `make check` at 09addb1 |

Timing figures include the 5% derates, the 28 ps setup uncertainty and the
scan flops. Every figure that depends on SRAM timing or power rests on the
macros' typical-only views and is an estimate.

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

## Use

The test command, which CI runs on every landing, is

    make check

It runs the model's self-test, checks that the committed cases match the
generator, runs `signoff run --only lock,design,bench` at both levels, takes
the slice through global placement, checks the placed database and the
floorplan, and runs `signoff run --early` at both levels.

Other targets: `make cases` (regenerate the cases), `make bench` (all
testbench runs in Verilator), `make slice-place` and `make top-place`
(implementation through placement).
