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

The design is **not signed off**, and the block's GDS does not yet carry
the current RTL at both levels. The last top that reached GDS is the
twelfth pass's (`runs/2026-12-24-twelfth-pass.rst`), on RTL 3088d2a, whose
partition scheduler predates afa8c0c: there a frame picked before a link
restart held every other class of its port. The current RTL (afa8c0c and
later) returns such a frame to its list.

On the current RTL the partition has reached GDS in two passes:

- the fourteenth pass (`runs/2026-12-25-fourteenth-pass.rst`, flow 60c2018,
  constraints 3c6d414) gave **SIGNOFF PASS**, but its stages up to and
  including detailed route were kept from the thirteenth pass's build, whose
  port clocks' delay lines aimed at the earlier trunk mean; no commit's
  `make` builds that database;
- the fifteenth pass (`runs/2026-12-26-fifteenth-pass.rst`) built it with
  `make` from an empty build folder at 012644e. Its recorded sign-off
  gave **SIGNOFF FAIL** on one item: the slew at one register's clock pin
  at TT, 70.98 ps against 60 ps (`fifo_write_data[114]`, placed 80 um from
  the rest of its clock leaf). The ECO's clock session (73939df, 47c79fd)
  buffers that pin. The partition built with it (f79c01c) passes the
  sign-off's clocks and slack groups in a run of those two alone (worst
  clock-pin slew 34.4 ps at TT, setup +8.5 ps, hold +3.5 ps); its whole
  sign-off has not run.

The top was placed and routed from an empty build folder on the
fifteenth pass's early partition views (0 violations after detailed
route). Its ECO on the final views ran its sessions, but the route of the
changed nets alone did not converge and was stopped; the top's ECO now
routes every wire. A second ECO, on the views of f79c01c and with the clock
session, ran its sessions and was stopped in that route by the end of the
working session. The top has no final database on the current RTL, and
no database of the top has passed its whole sign-off.

`make` builds both levels from a clean checkout. On this machine the
partition takes about 2 h 40 min to its views (two detailed routes of an
hour each, the second the ECO's route of every wire), the top about
1 h 10 min to global route beside it and 1 h 16 min of detailed route
alone, and its ECO routes every wire again; the two
levels' detailed routes do not fit side by side in 48 GB.

## Targets

The partition's figures come from the fifteenth pass's clean make at
012644e (`runs/2026-12-26-fifteenth-pass.rst`): its recorded sign-off run,
which failed the clock-pin slew at TT, and the project's scripts on its
final database. The top's come from the ninth pass
(`runs/2026-12-23-ninth-pass.rst`), on the RTL before the eleventh pass's
mends, as do the partition's insertion delay, skew and scan figures, which
the project's scripts measure on both levels together. The bench figures
are the eleventh pass's, on the current RTL, in which all 12 sign-off runs
of the bench pass.

| Target | Limit | Partition | Top | Source |
|---|---|---|---|---|
| Setup at SS, port clocks 941.176 ps and `clk_fab` 1000 ps | met | +5.3 ps (sign-off) | met by sign-off at every corner; +3.6 ps at `clk_fab` (final report); flat -24.8 ps at SS on 3 configuration and credit paths (`scripts/flat_timing.sh`) | partition fifteenth pass, top ninth pass |
| Hold in func mode at SS, TT and FF, extracted | met | +16.6, +17.4, +9.4 ps (sign-off); +17.4 ps at TT (`scripts/hold_tt.sh`) | met by sign-off; +19.6 ps at TT (`scripts/hold_tt.sh`); flat +30.7, +19.6, +6.2 ps | partition fifteenth pass, top ninth pass |
| Hold in shift mode at SS, TT and FF, extracted | met | +16.4, +12.1, +3.3 ps (sign-off); +8.7 ps at TT (`scripts/hold_tt.sh`) | met by sign-off; +17.7 ps at TT (`scripts/hold_tt.sh`); flat -51.0, -33.9, -25.1 ps | partition fifteenth pass, top ninth pass |
| Payload rate per port, MAC always ready | at least 200 Gb/s | | 217.5 Gb/s | bench `+test=workload` |
| NAK to first replayed beat | at most 17 port clocks | | 13 | bench `+test=nak` |
| Insertion delay | at most 600 ps | 555.6 ps (`clk_rx` at SS) | 556.1 ps (`clk_rxP` at SS), `clk_fab` 545.4 ps | `scripts/clock_tree.sh`, ninth pass |
| Skew | 80 ps partition, 100 ps block | 53.1 ps `clk_tx`, 34.9 ps `clk_rx`, 24.9 ps `clk_fab` | 99.5 ps `clk_fab`, 56.6 to 77.5 ps `clk_txP`, 34.9 ps `clk_rxP` at SS | `scripts/clock_tree.sh`, both levels flat, ninth pass |
| Slew at registers' clock pins at TT | at most 60 ps | 70.98 ps at 1 of 13,476 pins, `fifo_write_data[114]` (sign-off of 012644e, fails); 34.4 ps with the ECO's clock session (f79c01c, `--only clocks,slack`) | 70.4 ps at 126 of 13,286 pins (sign-off, fails) | partition fifteenth pass, top ninth pass |
| Queue write registers after the macro's `wclk` at FF | 25 to 30 ps | | 26.1 to 28.7 ps | `scripts/clock_tree.sh`, both levels flat, ninth pass |
| Hold buffers, share of cell area | 8% partition, 10% top | 1.91% | 3.07% | `scripts/check_physical.sh`, partition fifteenth pass, top ninth pass |
| Utilization, placed | 58% partition, 52% top | 57.7% | 51.1% | `scripts/check_physical.sh`, partition fifteenth pass, top ninth pass |
| Outline | 2:1 | 115.6 x 226.8 um (1.963) | 684.2 x 344.5 um (1.986) | `scripts/check_physical.sh`, partition fifteenth pass, top ninth pass |
| SLVT share of cells | at most 28% | 0.81% | 0.44% | `scripts/check_physical.sh`, partition fifteenth pass, top ninth pass |
| Cells, synthesized, buffers and ties aside (planned 48,000 and 34,000) | 72,000 and 51,000 | 62,052 (sign-off) | 50,266 | partition fifteenth pass, top eleventh pass |
| Scan chains shifted end to end | every chain | 2 of 2 (6,665 stages each) | 8 of 8 at the top (1,658 and 1,659 stages) and 8 of 8 flat (8,323 and 8,324) | `scripts/scan_shift.sh`, ninth pass |
| Static IR drop | 1% partition, 2% top | 0.33% VDD, 0.37% VSS (sign-off) | 3.15% VDD (sign-off's IR check, VSS not finished); the tenth pass's grid, estimated on its clock-tree database, 1.61% VDD and 1.55% VSS | partition fifteenth pass, top ninth and tenth passes |

## Using it

You need the installed tools: `signoff` (the project's sign-off command,
version 1.6d; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the bench, its coverage and its mutants (`lock,design,bench,coverage,mutants`), the four-state reset simulation and its test, the tests of the physical-target, IR-sum and `stall-class` checks, the partition's flow through global placement, the floorplan and constraint checks, and `signoff run --early` on both levels |
| `make xcheck` | Four-state reset simulation in Icarus: no control output is unknown after reset (37 checked, 0 unknown) |
| `make stall-class` | The bench run `stall_class` alone in Verilator, which the sign-off runs inside `stall_port`: a destination of port 0 whose class has no far-end credit must stop at 8 to 58 queue slots while the port's other destinations keep theirs, and port 0 must deliver 40 entries of another class meanwhile (the RTL before destination credits delivers 0 of 40) |
| `make sut_port`, `make biberach_sut` | A level from synthesis through floorplan, grid, placement, clock tree, global and detailed routing, an ECO on the extracted wires (clock-pin slew at TT, slew, setup, and hold in both modes), fill and GDS, into `build/LEVEL/`; `make LEVEL-STAGE` stops after one stage (`synth`, `floorplan`, `pdn`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`) |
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
RTL of both levels at full size with slot and destination credits on the
fabric ingress, the testbench and reference model (all 12 sign-off runs
pass, with the stall of one class inside `stall_port`, and the extra run
`session_wrap` passes session 255), and the constraints of both modes.
Open, each with its figure in `signoff/pending` or the run records:

- the top's ECO, final database and sign-off on the current RTL, with the
  project's scripts that read both levels;
- the partition's whole sign-off with the ECO's clock session, which
  brought its one clock pin over the TT slew limit (70.98 ps) to 34.4 ps
  at worst in a run of the clocks and slack groups alone;
- the top's IR drop, clock-pin slew at TT, slew at one pin and the MAC
  pins' shift budgets, whose fixes have not been measured on a routed top;
- flat timing across both levels: func setup at SS by 24.8 ps and shift
  hold by up to 51.0 ps in the ninth pass; the fixes (long wires broken at
  the top's global route, the trunk's derate in the partition's shift
  constraints) are not yet measured flat;
- the link model fails its invariant "no session repeated across a reset
  of clk_tx" (design review M5);
- the cell counts are about three times the plan at any `DESTINATIONS`, and 8,
  the nearest, is used.

The sign-off command's electrical check cannot look behind a hardened
partition's pins, so at the top it counts the 2,116 MAC ports that the plan
takes straight to the partitions as unbuffered. That item stands in
`signoff/pending` as a fault of the command, and `scripts/check_physical.sh`
holds every port that reaches a partition pin to partition pins and buffers
in its place.

## RTL freeze

The RTL was frozen at commit a338e58, which brought the slot credits and the
fixes from their review. A later RTL change needs a reason from a run
report, a review or a failing test, and the commit that makes it names that
reason. Since the freeze these have landed: 629a2c5 keeps a port's session
record through a short reset of `clk_tx` (the bench's `restart_tx0` sweep
failed 47 of 60 seeded runs without it); 1241af4, ee4ff51 and f4ac377 bring
the destination credits (the bench run `stall_class` delivered 0 of 40
entries of the free class); 3ea24fa sizes frames to the class's credit
(`short_credit`, 0 of 8 entries sent); 4750b26 lets a frame under way on
`rxtP` finish through a reset of `clk_rxP` (`reset_delivery`); a77d300 and
9760ca7 keep the replayed header's session and the NAK crossing's events
through resets (`reset_nak`, `reset_nak_request`); afa8c0c returns a frame
picked before a link restart to its list, so that a class that the new
session grants no credit holds no other class (`restart_class`, 0 of 40
entries of the other class before). The partition's outline
is fixed at 111.240 x 222.480 um of core from the eleventh pass on.
