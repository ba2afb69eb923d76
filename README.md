# Utila-ULC

Utila-ULC is the uplink beam combiner of a 32T32R massive-MIMO radio unit. It combines one 100 MHz carrier from 32 antenna ports into four layers and sends them on the fronthaul as 9-bit block floating point PRB records. It runs at 1.0 GHz on ASAP7 as eight copies of one hardened partition (`ulc_part`) under the top level `utila_ulc`.

![Placed partition](runs/ulc_part_place.png)

The design is not signed off. Both levels are synthesized at full size and placed. Clock trees, routing, GDS and a whole `signoff` run are still to come, and every open item stands in `signoff/pending` with its figure. The documents are in `doc/`: the plan (`plan.rst`), the interface specification (`interface.rst`), the design review (`design_review.rst`) and the integration notes (`integration.rst`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition, after placement | 1.0 GHz, WNS above the 80 ps placement margin | WNS +73.9 ps, TNS 0 (6.1 ps short of the margin) | runs/README.rst, run 8 |
| Core and fronthaul clocks at SS, top, after placement | 1.0 GHz and 390.625 MHz | WNS +70.2 ps, TNS 0 (partition paths not yet timed) | run 9 |
| Throughput at two lanes | at most 8 core cycles per RE | 8.00 (`bench_re_cycles`) | `signoff run --only bench`, workload |
| Latency from samples to the rounded layer value | at most 30 core cycles | 24 | `tests/latency/run_latency.sh` |
| Partition utilization | 54% | 54% at the floorplan (179.01 x 179.01 um core), 52% after placement | run 8 |
| Partition cells, synthesized | 26,000 planned, 78,000 allowed without buffers | 78,504, of which 64,210 without buffers | run 5 |
| Top cells, synthesized | 14,000 planned (24,900 with the packet store), 42,000 allowed without buffers | 33,334, of which 27,247 without buffers | run 6 |
| Die outline | 2:1, long side east-west | 821 x 411 um | run 9 |
| SLVT cells | at most 35% | 0.2% in the partition, 0.0% in the top | runs 8 and 9 |
| Clock insertion delay and skew | 595 ps and 100 ps through the hierarchy | not yet built | none |
| Static IR drop per rail | 1.0% partition, 2.0% top | not yet measured | none |
| Per-layer RC against OpenRCX | within 5% (median) | not yet measured | none |
| Stage margins | 80 ps placement, 50 ps clock tree, 30 ps global route | set by the technology set-up; placement 6.1 ps short | run 8 |
| Sign-off, both levels | SIGNOFF PASS | not run whole; lock, design, bench, mutants and early checks run in CI | `make test` |

## Test

```
make test
```

It runs the reference model's tests, the latency test, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement with the floorplan check, and `signoff run --early` on the partition's placed database and the top's netlist. It takes about 45 minutes on 15 cores. `tests/run_bench.sh` runs the testbench alone in a few minutes.

## Required tools

- `signoff`, the machine's sign-off command. Only SIGNOFF PASS counts as signed off.
- OpenROAD and OpenSTA.
- Yosys with `read_slang` built in.
- OpenROAD-flow-scripts at `$FLOW_HOME`, with its ASAP7 platform.
- Verilator 5.
- Python 3 with numpy and pytest (installed by `.ci/run`).
