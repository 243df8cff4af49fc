# Biberach-SUT

Biberach-SUT is the Ethernet-framed scale-up transport of an AI accelerator.
It takes 32-byte load/store entries from a 1,024-bit fabric stream, queues them
per port and destination in sixteen two-clock SRAMs, frames them with a
sequence number, a piggybacked acknowledgement, credits for eight classes and
an FCS, keeps every data frame in a replay buffer of two SRAMs per port, and
sends one 32-byte beat per port clock to each of four MACs. The receive side
checks each frame, acts on its acknowledgements, NAKs and credits, and passes
good payload to the receive transport. It is built in ASAP7 as a top level,
`biberach_sut`, with four copies of one hardened port partition, `sut_port`.

![Placed top level: four partitions along the south edge, the queue macros above them, the crossbar and writers above the strip](runs/2026-12-20-placement/biberach_sut_place.png)

Placed top level, release run: the four partitions (dark) along the south edge, each port's four queue macros above it, the crossbar (orange), the queue writers (blue) and the fabric ingress (green) above the strip.

The design is **not signed off**. Both levels are synthesized and placed; the
clock trees, routing, GDS and the full sign-off run are the next stage. Every
open item stands in `signoff/pending` with its figure.

## Targets

The release run is recorded in `runs/2026-12-20-placement.rst`: commit d8e543b (`DESTINATIONS` = 8), both levels placed at SS with ideal clocks. The bench figures come from `signoff run signoff/biberach_sut.toml --only lock,design,bench` at the same commit, in which 11 of the 12 runs pass.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Port clocks, setup at SS, placed, ideal clocks | 941.176 ps | +1.5 ps | +186.5 ps | release run |
| Fabric clock, setup at SS, placed, ideal clocks | 1000 ps | +59.9 ps | +11.2 ps | release run |
| Payload rate per port, MAC always ready | at least 200 Gb/s | | 217.6 Gb/s | bench `+test=workload` |
| NAK to first replayed beat | at most 17 port clocks | | 13 | bench `+test=nak` |
| Utilization | 58% partition, 52% top | 57.7% | 52.3% | release run |
| Outline | 2:1 | 107.1 x 214.4 um | 654.5 x 327.2 um | release run |
| SLVT share of cells | at most 28% | 0.04% | 0.1% | release run |
| Cells, synthesized, buffers included (planned 48,000 and 34,000, 1.5 times allowed without buffers) | 72,000 and 51,000 | 68,944 | 46,896 | release run |
| Hold at SS, TT and FF, both modes | met | not yet run | not yet run | needs clock trees |
| Insertion delay, skew | 600 ps, 100 ps block, 80 ps partition | not yet run | not yet run | needs clock trees |
| Hold buffers | 8% partition, 10% top | not yet run | not yet run | needs routing |
| Static IR drop | 1% partition, 2% top | not yet run | not yet run | needs routing |

## Using it

You need the installed tools: `signoff` (the project's sign-off command,
version 1.6d; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the bench (`lock,design,bench`), the four-state reset simulation and its test, the partition's flow through global placement, the floorplan and constraint checks, and `signoff run --early` on both levels |
| `make xcheck` | Four-state reset simulation in Icarus: no control output is unknown after reset (35 checked, 0 unknown at 83c85dd) |
| `make sut_port`, `make biberach_sut` | Synthesis, floorplan, power grid and placement of a level, into `build/LEVEL/` |
| `make model` | The Murphi models of the link and the transmit pipeline |

Make `build/` a link to a roomy disk before you start. Each stage redoes
itself when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the models of the two SRAM macros |
| `tb/` | Top-level testbench and reference model |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/`, `tests/` | The project's own checks and their tests |
| `model/` | Murphi models of the link and the transmit pipeline |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), interface, design review, models, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Status

Closed in this release: the specification and review table, the two protocol
models, the RTL of both levels at full size, the testbench and reference
model, the constraints of both modes, and placement of both levels with setup
met at SS (ideal clocks). Open, each with its figure in `signoff/pending` or
the run record:

- clock trees, hold repair, routing, GDS and the full sign-off run at both
  levels, and the project's own scripts that go with them (scan shift, flat
  timing, skew, TT hold, hold-buffer share, IR sum);
- the fabric's single ready lets one port without credit stop the whole stream
  (the bench run `stall_port` fails on it by design, and mutants wait until
  every run passes);
- the cell counts are about three times the plan at any `DESTINATIONS`, and 8,
  the nearest, is used;
- coverage is measured from RTL freeze on, which is not declared yet.
