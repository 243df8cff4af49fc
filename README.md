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

The design is **not signed off**. In the second pass the partition reached
detailed routing, which was killed for lack of memory in its second
iteration, and the top level's global routing did not converge; fill, GDS and
the full sign-off run have not run yet. The synthesis script and the RTL
changed after that pass, so that the sign-off command's `rtl` check pairs
every register, and the next release run starts from synthesis. Every open
item stands in `signoff/pending` with its figure.

## Targets

The outline and cell counts come from the release run in
`runs/2026-12-20-placement.rst` (commit d8e543b, `DESTINATIONS` = 8).
Placement, clock-tree and global-route figures come from
`runs/2026-12-20-second-pass.rst` (commit da3a23b, SS for setup, FF for hold,
estimated wires). The bench figures come from
`signoff run signoff/biberach_sut.toml --only lock,design,bench`, in which
all 12 runs pass.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Port clocks, setup at SS | 941.176 ps | +1.7 ps after global routing | +245.7 ps after the tree | second pass |
| Fabric clock, setup at SS | 1000 ps | +56.6 ps after global routing | +0.1 ps after the tree | second pass |
| Hold at FF, functional mode, estimated wires | met | +14.8 ps after global routing | +13.7 ps on `clk_fab`; -44.8 ps at the MAC outputs, where a session with several corners takes the slow arrival | second pass |
| Hold at SS, TT and FF, both modes, extracted | met | not yet run | not yet run | needs the routed databases |
| Payload rate per port, MAC always ready | at least 200 Gb/s | | 217.5 Gb/s | bench `+test=workload`, fabric credit turnaround of 2 cycles |
| NAK to first replayed beat | at most 17 port clocks | | 13 | bench `+test=nak` |
| Insertion delay | at most 600 ps | 394.8 ps (clk_tx) | 644.1 ps (clk_fab) | second pass, SS |
| Skew | 80 ps partition, 100 ps block | 114.9 ps clk_tx, 83.1 ps clk_rx, 74.9 ps clk_fab | 197.6 ps clk_fab, top's registers | second pass, SS |
| Hold buffers, share of cell area | 8% partition, 10% top | 1.2% | 7.6% | second pass |
| Utilization, placed | 58% partition, 52% top | 58.1% | 52.2% | second pass |
| Outline | 2:1 | 107.1 x 214.4 um | 654.5 x 327.2 um | release run |
| SLVT share of cells | at most 28% | 0.1% | 0.2% | second pass |
| Cells, synthesized, buffers included (planned 48,000 and 34,000, 1.5 times allowed without buffers) | 72,000 and 51,000 | 68,944 | 46,896 | release run |
| Scan chains shifted end to end | every chain | 2 of 2 | 8 of 8, flat through the partitions | `make scan-shift`, placed databases |
| Static IR drop | 1% partition, 2% top | not yet run | not yet run | needs routing |

## Using it

You need the installed tools: `signoff` (the project's sign-off command,
version 1.6d; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the bench, its coverage and its mutants (`lock,design,bench,coverage,mutants`), the four-state reset simulation and its test, the tests of the physical-target, IR-sum and `stall-class` checks, the partition's flow through global placement, the floorplan and constraint checks, and `signoff run --early` on both levels |
| `make xcheck` | Four-state reset simulation in Icarus: no control output is unknown after reset (36 checked, 0 unknown) |
| `make stall-class` | The bench run `stall_class` in Verilator, which the sign-off configuration leaves out: port 0 must deliver 40 entries of one class while another of its classes waits for far-end credit; fails while slot credits are per port (0 of 40 delivered) |
| `make sut_port`, `make biberach_sut` | A level from synthesis through floorplan, grid, placement, clock tree, global and detailed routing, hold ECO in both modes, fill and GDS, into `build/LEVEL/`; `make LEVEL-STAGE` stops after one stage (`synth`, `floorplan`, `pdn`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`) |
| `make sut_port-abstract` | The partition's LEF, its Liberty views (one corner a session) and its mean register arrivals for the top's SDC |
| `make sut_port-early` | The same views from the partition's global route, on which the top is placed and routed before its hold ECO |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the project's own scripts; fails if any of them fails |
| `make scan-shift` | Shift through every scan chain of the final databases, at each level and flat (Icarus) |
| `make flat-timing`, `make clock-tree`, `make hold-tt` | Flat timing of both levels at SS, TT and FF in both modes; insertion delay and skew per domain; hold at TT, on the sign-off command's final netlists and parasitics |
| `make sources` | The top's supply feed points under the package bumps, for the sign-off command's IR drop |
| `make bench-test`, `make scan-shift-test`, `make flat-timing-test`, `make clock-tree-test`, `make hold-tt-test`, `make xcheck-test` | Each check on an input broken on purpose, where it must fail |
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

Closed so far: the specification and review table, the two protocol models,
the RTL of both levels at full size, the testbench and reference model with
27 of 30 and 18 of 20 mutants caught and 99.4% of lines and 98.2% of branches
reached under the sign-off command at the top level, the constraints of both
modes, placement, clock trees and global routing of the partition, placement
and clock tree of the top, and the project's scripts for scan shift, flat
timing, insertion delay and skew, and TT hold. Open, each with its figure in `signoff/pending` or the
run records:

- detailed routing of the partition was killed for lack of memory in its
  second iteration, after 23,017 violations in its first (most of them pin
  access on M2); the top's global routing did not converge on the crossbar
  under the fabric pins; the hold ECO, fill, GDS and the full sign-off run at
  both levels have not run;
- `clk_fab` at the top had 197.6 ps of skew and up to 644 ps of insertion in
  the second pass; the macro-tree clustering and clock padding added since
  halved the top's own skew in a trial of the tree stage, and the skew across
  both levels was still 125.7 ps at SS there; the planned trunk of equal wire
  length is not built by hand;
- the partition's skew is over 80 ps on `clk_tx` (114.9 ps, memories
  included);
- slot credits are per port, not per class, so a class without far-end
  credit that fills its port's queue stops the other classes of that port
  (one port no longer stops the others); the bench run `stall_class` fails
  on it by design and stands outside the sign-off configuration, so
  `make stall-class` and `make signoff` fail until it is fixed;
- the cell counts are about three times the plan at any `DESTINATIONS`, and 8,
  the nearest, is used;
- the sign-off command's `rtl` check failed on the partition's netlist of the
  layouts of record because synthesis had renamed, merged and removed
  registers, not because the function differs; with the synthesis script and
  the RTL changed it passes on the release netlist's global route, and the
  later stages have not been rebuilt;
- RTL freeze is not declared.
