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

![Top level after fill, ninth pass: the four partitions along the south edge, the queue macros in the strip above them](runs/2026-12-23-ninth-pass/biberach_sut_final.png)

The top level after fill, ninth pass: the four partitions along the south
edge, the queue macros in the strip above them.

The design is **not signed off**. The partition is: its whole sign-off run
in the ninth pass (`runs/2026-12-23-ninth-pass.rst`, RTL 629a2c5, flow
729a997) gives SIGNOFF PASS, and the project's scripts pass on it. The top
reached GDS on that partition. Its sign-off groups, run in parts, pass
slack in both modes at SS, TT and FF, routing, drc, LVS, crossings,
placement, grid and power. They fail the IR drop (3.15% on VDD against 2%),
slew at one pin (322.3 ps against 320 ps), clock-pin slew at TT (70.4 ps
against 60 ps), the MAC pins' shift budgets, and `port_buffers`, which stops
at the partitions' pins (a 'tool:' row in `signoff/pending`, with
`scripts/check_physical.sh` standing in). Flat timing across both levels
misses func setup at SS by 24.8 ps and shift hold by up to 51.0 ps. The
tenth pass (`runs/2026-12-23-tenth-pass.rst`) rebuilds the top with the
fixes for the first four and for the flat setup miss. It has reached global
routing with no overflow and setup 19.8 ps short at SS, and not GDS. Every
open item stands in `signoff/pending` with its figure.

## Targets

Figures come from the ninth pass (`runs/2026-12-23-ninth-pass.rst`): the
partition's from its recorded sign-off run and the project's scripts on it,
the top's from its sign-off groups and the project's scripts on its final
database and the sign-off's netlist and parasitics. The bench figures come
from the partition's run, in which all 12 bench runs pass.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup at SS, port clocks 941.176 ps and `clk_fab` 1000 ps | met | +8.9 ps (sign-off) | met by sign-off at every corner; +3.6 ps at `clk_fab` (final report); flat -24.8 ps at SS on 3 configuration and credit paths (`scripts/flat_timing.sh`) | ninth pass |
| Hold in func mode at SS, TT and FF, extracted | met | +28.7, +21.9, +12.4 ps (sign-off) | met by sign-off; +19.6 ps at TT (`scripts/hold_tt.sh`); flat +30.7, +19.6, +6.2 ps | ninth pass |
| Hold in shift mode at SS, TT and FF, extracted | met | +13.7, +14.7, +5.2 ps (sign-off) | met by sign-off; +17.7 ps at TT (`scripts/hold_tt.sh`); flat -51.0, -33.9, -25.1 ps | ninth pass |
| Payload rate per port, MAC always ready | at least 200 Gb/s | | 217.5 Gb/s | bench `+test=workload` |
| NAK to first replayed beat | at most 17 port clocks | | 13 | bench `+test=nak` |
| Insertion delay | at most 600 ps | 555.6 ps (`clk_rx` at SS) | 556.1 ps (`clk_rxP` at SS), `clk_fab` 545.4 ps | `scripts/clock_tree.sh`, ninth pass |
| Skew | 80 ps partition, 100 ps block | 53.1 ps `clk_tx`, 34.9 ps `clk_rx`, 24.9 ps `clk_fab` | 99.5 ps `clk_fab`, 56.6 to 77.5 ps `clk_txP`, 34.9 ps `clk_rxP` at SS | `scripts/clock_tree.sh`, both levels flat, ninth pass |
| Queue write registers after the macro's `wclk` at FF | 25 to 30 ps | | 26.1 to 28.7 ps | `scripts/clock_tree.sh`, both levels flat, ninth pass |
| Hold buffers, share of cell area | 8% partition, 10% top | 1.90% | 3.07% | `scripts/check_physical.sh`, ninth pass |
| Utilization, placed | 58% partition, 52% top | 57.8% | 51.1% | `scripts/check_physical.sh`, ninth pass |
| Outline | 2:1 | 114.5 x 224.6 um (1.962) | 684.2 x 344.5 um (1.986) | `scripts/check_physical.sh`, ninth pass |
| SLVT share of cells | at most 28% | 0.37% | 0.44% | `scripts/check_physical.sh`, ninth pass |
| Cells, synthesized, buffers and ties aside (planned 48,000 and 34,000) | 72,000 and 51,000 | 60,459 (sign-off) | 46,912 | partition ninth pass, top sixth pass |
| Scan chains shifted end to end | every chain | 2 of 2 (6,665 stages each) | 8 of 8 at the top (1,658 and 1,659 stages) and 8 of 8 flat (8,323 and 8,324) | `scripts/scan_shift.sh`, ninth pass |
| Static IR drop | 1% partition, 2% top | 0.68% VDD, 0.78% VSS (sign-off) | 3.15% VDD (sign-off's IR check, VSS not finished); the tenth pass's grid, estimated on its clock-tree database, 1.61% VDD and 1.55% VSS | ninth pass, tenth pass |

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
| `make flat-timing`, `make clock-tree`, `make hold-tt` | Flat timing of both levels at SS, TT and FF in both modes; insertion delay and skew per domain, and the queue write registers' lag behind the macros' write clock; hold at TT, on the sign-off command's final netlists and parasitics |
| `make sources` | The top's supply feed points under the package bumps, for the sign-off command's IR drop |
| `make bench-test`, `make scan-shift-test`, `make flat-timing-test`, `make clock-tree-test`, `make hold-tt-test`, `make xcheck-test`, `make stall-class-test` | Each check on an input broken on purpose, where it must fail |
| `make model` | The Murphi models of the link and the transmit pipeline; the link model fails its invariant on a session repeated after a reset of `clk_txP` (design review M5) |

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

Closed so far: the specification and review table, the pipeline model, the
RTL of both levels at full size with per-port slot credits on the fabric
ingress, the testbench and reference model (all 12 sign-off runs pass, and
the extra run `session_wrap` passes session 255), the constraints of both
modes, the partition from synthesis to its SIGNOFF PASS, and the top from
synthesis to GDS with its slack, routing and LVS passing. Open, each with
its figure in `signoff/pending` or the run records:

- the top's IR drop, which has never been measured with the current grid
  (the grid check passes once the final stage connects the trunk's held
  clock buffers, and power and IR have not run since);
- the top's drc on the ninth pass's GDS, one pin over the slew limit,
  the clock-pin slew at TT (70.4 ps against 60 ps on 126 pins), and the
  shift-mode budgets of the MAC ports, about 54 ps off the check's bounds;
- flat timing across both levels: func setup at SS by 24.8 ps on
  configuration and credit paths into the partitions, and shift hold by up
  to 51.0 ps at the first stages of the partitions' crossings between
  `clk_fab` and the port clocks;
- the link model fails its new invariant: a reset of `clk_txP` after a
  restart and before the re-base takes the restart's session again (design
  review M5);
- slot credits are per port, not per class, so a class without far-end
  credit that fills its port's queue stops the other classes of that port;
  the bench run `stall_class` fails on it by design and stands outside the
  sign-off configuration, so `make stall-class` and `make signoff` fail until
  it is fixed;
- the cell counts are about three times the plan at any `DESTINATIONS`, and 8,
  the nearest, is used.

The sign-off command's electrical check cannot look behind a hardened
partition's pins, so at the top it counts the 2,116 MAC ports that the plan
takes straight to the partitions as unbuffered. That item stands in
`signoff/pending` as a fault of the command, and `scripts/check_physical.sh`
holds every port that reaches a partition pin to partition pins and buffers
in its place.

## RTL freeze

The RTL is frozen at commit a338e58, which brought the slot credits and the
fixes from their review; the partition's RTL has not changed since e61fe12.
A later RTL change needs a reason from a run report, a review or a failing
test, and the commit that makes it names that reason. Since the freeze, one
such change has landed: commit 629a2c5 keeps a port's session record
through a short reset of `clk_tx` (the bench's `restart_tx0` sweep failed
47 of 60 seeded runs without it). The sixth pass's layouts are built on it.
The open per-class stall (`make stall-class`) is another
such failing test.
