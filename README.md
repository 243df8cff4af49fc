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

![Partition after fill, sixth pass: routing layers M3 to M6, the two replay macros at the south corners](runs/2026-12-21-sixth-pass/sut_port_final.png)

The partition after fill, sixth pass: routing layers M3 to M6, the two
replay macros at the south corners.

The design is **not signed off**. In the sixth pass both levels reached GDS
on the RTL of 629a2c5. The partition routed without a violation, and its
sign-off run fails only the clock slew at typical on 3 of 13,338 clock pins
(66.8 ps against 60 ps). The top was built with the planned `clk_fab` trunk
on the partition's early views and repaired on its final views; by its
sign-off run it meets setup and hold in both modes at every corner and
passes LVS and DRC, and it misses the IR-drop limit at the queue macros
(8.94% against 2%) and the block's clock skew (150.2 ps on `clk_fab`
against 100 ps). Every open item stands in `signoff/pending` with its
figure, and `runs/2026-12-21-sixth-pass.rst` records the run.

The seventh pass (`runs/2026-12-22-seventh-pass.rst`) changed the flow for
those misses: delay lines on the partition's port clocks and the top's trunk
arrival in its shift SDC, a `clk_fab` tree at the top balanced to the
partitions, a denser top grid fed along each strap under the pads, and a slew
ECO session. It reached the partition's global route and the top's clock
tree before its machine was replaced; neither level was routed with these
changes there.

The eighth pass (`runs/2026-12-22-eighth-pass.rst`) rebuilt both levels with
them on a replaced machine. The partition reached GDS and its final views;
its recorded sign-off run (flow 6ca1625) passes 25 groups, slack among them
in both modes at SS, TT and FF, and failed the slew limit at SS on one pin
(330.2 ps against 320 ps). The ECO's slew session (729a997) swaps that
pin's driver to SLVT, and a partial run (`--only electrical,slack`) on the
rebuilt partition then passes both; the whole run on that GDS is still to
be made. The top routed with no violation (2 h 16 min) on the partition's
early views; its ECO, GDS and sign-off were not reached.

The eighth pass's partition figures, from its recorded sign-off run and the
project's scripts on it: setup +8.9 ps and hold +5.2 ps over all corners and
modes (sign-off), hold at TT +21.9 ps func and +8.4 ps shift
(`scripts/hold_tt.sh`), insertion at most 555.6 ps (`clk_rx` at SS) and
skew 53.1 ps `clk_tx`, 34.9 ps `clk_rx`, 24.9 ps `clk_fab`
(`scripts/clock_tree.sh`), utilization 57.8%, hold buffers 1.90%, SLVT
0.37% (`scripts/check_physical.sh`), both chains shifted through 6,665
stages (`scripts/scan_shift.sh`). The table below gives the sixth pass's.

## Targets

Figures marked sixth pass come from `runs/2026-12-21-sixth-pass.rst`: the
partition's from its sign-off run (`signoff run --record`, RTL 629a2c5, flow
7c0ca98) and the project's scripts on the same database, the top's from its
final report (flow 1392fd8). The bench figures come from the partition's
sign-off run, in which all 12 runs pass.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Port clocks, setup at SS | 941.176 ps | +6.1 ps (clk_tx), sign-off | met by sign-off at every corner; +165.7 ps (clk_tx1), final report | sixth pass |
| Fabric clock, setup at SS | 1000 ps | +77.6 ps, final report | met by sign-off; +6.4 ps in the final report (-60.2 ps before the setup ECO) | sixth pass |
| Hold in func mode at SS, TT and FF, extracted | met | +17.9, +17.5, +12.2 ps, sign-off | met by sign-off at SS, TT and FF; +17.9 ps at TT (`scripts/hold_tt.sh`) | sixth pass |
| Hold in shift mode at SS, TT and FF, extracted | met | +17.8, +14.2, +7.8 ps, output hold +3.9 ps at FF, sign-off | met by sign-off at SS, TT and FF; +5.6 ps at TT (`scripts/hold_tt.sh`) | sixth pass |
| Payload rate per port, MAC always ready | at least 200 Gb/s | | 217.5 Gb/s | bench `+test=workload` |
| NAK to first replayed beat | at most 17 port clocks | | 13 | bench `+test=nak` |
| Insertion delay | at most 600 ps | 303.0 ps (clk_tx at SS, `scripts/clock_tree.sh`) | 612.1 ps (clk_fab at SS, `scripts/clock_tree.sh`) | sixth pass |
| Skew | 80 ps partition, 100 ps block | 47.4 ps clk_tx, 35.2 ps clk_rx, 25.4 ps clk_fab (`scripts/clock_tree.sh`) | 150.2 ps clk_fab, 159.2 to 161.5 ps clk_txP at SS (`scripts/clock_tree.sh`, both levels flat) | sixth pass |
| Hold buffers, share of cell area | 8% partition, 10% top | 2.73% (`scripts/check_physical.sh`) | 3.27% (`scripts/check_physical.sh`) | sixth pass |
| Utilization, placed | 58% partition, 52% top | 58.1% (`scripts/check_physical.sh`, held to the whole percent) | 51.1% (`scripts/check_physical.sh`) | sixth pass |
| Outline | 2:1 | 114.5 x 224.6 um (1.962) | 683.9 x 344.5 um (die) | sixth pass |
| SLVT share of cells | at most 28% | 0.24% | 0.47% (`scripts/check_physical.sh`) | sixth pass |
| Cells, synthesized, buffers and ties aside (planned 48,000 and 34,000) | 72,000 and 51,000 | 60,459, sign-off | 46,912 | sixth pass; slot-credit RTL |
| Scan chains shifted end to end | every chain | 2 of 2 on the final database (6,665 stages each) | 8 of 8 at the top and 8 of 8 flat through the partitions, final databases | sixth pass |
| Static IR drop | 1% partition, 2% top | 0.69% VDD, 0.76% VSS, sign-off | 8.94% VDD, 9.43% VSS at the bumps, sign-off; 0.92% to 1.39% summed at the partitions (`scripts/ir_levels.py`, limit 3%) | sixth pass |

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
the extra run `session_wrap` passes session 255; 28 of 30 and 17 of 20
mutants caught in the partition's sign-off run; 99.4% of lines and 97.9% of
branches reached), the constraints of both modes, and the partition from
synthesis to GDS and views, whose sign-off run passes every group but one.
The top has reached GDS. Open, each with its figure in `signoff/pending` or
the run records:

- the partition's whole sign-off run on the GDS with the slew session
  (its recorded run of the eighth pass failed one pin's slew at SS; the
  clock-pin slew at TT of the sixth pass now passes);
- the top's IR drop at the queue macros (8.94% on VDD, 9.43% on VSS against
  2%; the seventh pass's what-if runs of the IR check on the sixth pass's
  layout read 3.53% with M7 straps at 2.7 um fed along their run), its
  `clk_fab` skew over the block (150.2 ps against 100 ps) and
  insertion (612.1 ps against 600 ps), and the `clk_txP` skew at the queue
  macros' read clocks (up to 161.5 ps);
- flat timing across both levels misses shift-mode hold by up to 212.9 ps,
  because each level's shift budgets leave out the `clk_fab` insertion of
  the other, and func hold by 1.1 ps at two fabric inputs at FF; with the
  top's pins timed against the register the top alone picks, 648 endpoints
  remain, all inside the partitions (seventh pass), which the partition's
  delay lines address but no rebuilt pair of levels has measured;
- the top's route left 1,601 violations at the fabric pins (1,593 of them
  Rect Only on pins drawn wider than the wires, which the ECO route trims on
  the routed database; the floorplan now draws them at wire width, not yet
  rebuilt) and 8 metal spacings;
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
