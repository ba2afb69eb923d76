# Utila-ULC

Utila-ULC is the uplink beam combiner of a 32T32R massive-MIMO radio unit, which combines one 100 MHz carrier from 32 antenna ports into four layers and sends them as block floating point PRB records on the fronthaul. It runs at 1.0 GHz on ASAP7 as eight copies of one hardened partition (`ulc_part`) under the top level `utila_ulc`.

Layout picture of the placed partition: `runs/ulc_part_place.png`, to be added after the first placement.

The design is not signed off. No synthesis, layout or sign-off run has been made yet.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | not yet measured | none yet |
| Fronthaul clock | 390.625 MHz | not yet measured | none yet |
| Throughput at two lanes | at most 8 core cycles per RE (125 M RE/s) | not yet measured | none yet |
| Sample to layer value latency | at most 30 core cycles | not yet measured | none yet |
| Clock insertion delay | at most 595 ps | not yet measured | none yet |
| Clock skew across both levels | at most 100 ps | not yet measured | none yet |
| Partition utilization | 54% | not yet measured | none yet |
| Partition cells | at most 52,000 (plan 26,000) | not yet measured | none yet |
| Top cells | at most 28,000 (plan 24,900) | not yet measured | none yet |
| Static IR drop per rail | 1.0% partition, 2.0% top | not yet measured | none yet |
| SLVT cells | at most 35% | not yet measured | none yet |
| Per-layer RC against OpenRCX | within 5% (median) | not yet measured | none yet |
| Stage margins | 80 ps placement, 50 ps clock tree, 30 ps global route | not yet measured | none yet |
| Sign-off, both levels | SIGNOFF PASS | not yet measured | none yet |

## Test

```
make test
```

## Required tools

- `signoff`, the machine's sign-off command. Only SIGNOFF PASS counts as signed off.
- OpenROAD.
- Yosys with `read_slang`.
- OpenROAD-flow-scripts at `$FLOW_HOME`.
- Verilator 5.
- Icarus Verilog, for the four-state reset simulation.
- Python 3 with numpy.
