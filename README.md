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
their floorplans. The slice has been through its clock tree, a first detailed
route, GDS and part of the sign-off (run cr_slice-2). The top's clock tree and
routing, the final slice views and the full sign-off runs at both levels are
the next work. Every open item stands in `signoff/pending`, and the run records in
`runs/` say what each run showed.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk_dsp setup, slice, routed, SS, extracted | 941 ps | -10.6 ps on 5 of 10,039 endpoints (repair margin raised since) | cr_slice-2, sign-off timing check |
| clk_dsp hold, slice, routed, FF, extracted | 0 ps | +7.7 ps | cr_slice-2, sign-off timing check |
| clk_dsp setup, top, placed, SS, ideal clocks | 941 ps | -22.8 ps, TNS -285 ps | sarabande_cr-place-9 |
| cfg_clk | 8 ns | not timed after routing yet | |
| SLVT share of cells | at most 25% | 18.8% of the routed slice | cr_slice-2 |
| clk_dsp skew | at most 100 ps, flat | 26.5 ps inside the slice; the top's tree is not built | cr_slice-2 |
| clk_dsp insertion delay | at most 595 ps, flat | 197.7 ps mean inside the slice at SS; the top's tree is not built | cr_slice-2 |
| static IR drop | 2.5% (0.7% slice, 1.8% top) | 0.26% in the slice at the workload's average power; the top is not routed | cr_slice-2 |
| idle standard-cell power | at most 15% of full load | 1.8% for the routed slice alone (0.605 of 33.8 mW) | cr_slice-2, `make check-idle-power` |
| throughput | 32 symbols per cycle | 32 | bench workload |
| loop update | within 16 cycles | 16 | bench workload |
| port-to-port latency | at most 78 cycles, unchanged by the rebank | 62, the same as derived for the withdrawn queue | bench workload |
| withdrawn macro | none in any netlist or database | none in the slice and top netlists and the slice databases | `make check` |
| slice cells | 27,000 planned | 46,352 after synthesis | cr_slice-1 |
| top cells | 14,000 planned | 15,530 after synthesis | sarabande_cr-place-2 |
| landing checks | all pass | 12 passed, 0 failed in 51 minutes on a clean clone | `make check` at 2cee859 |

Timing figures include the 5% derates, the 28 ps setup uncertainty and the
scan flops. Every figure that depends on SRAM timing or power rests on the
macros' typical-only views and is an estimate. The slice figures of
cr_slice-2 come from sign-off's timing, power and ir checks on a layout that
still had two router violations, so they are not a sign-off of the slice.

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
testbench runs in Verilator), `make slice-place`, `make slice-gds` and `make
top-place` (implementation), and the project's own checks of the targets that
`signoff` does not measure (`make check-four-state`, `check-slvt`,
`check-clock-tree`, `check-flat-timing`, `check-ir-sum`, `check-idle-power`,
`check-scan-shift`, described in doc/checks.rst).
