Biberach-SUT integration
========================

Biberach-SUT is delivered as two levels. The top level, ``biberach_sut``, holds
the fabric ingress, the crossbar, the queue writers, sixteen
``fakeregfile_128x64`` queue macros and the register port, and places four
copies of the hardened partition ``sut_port`` (``u_port0`` to ``u_port3``) in a
row along its south edge. Each partition holds one port's transmitter,
receiver, crossings and two ``fakeram_256x128`` replay macros. The top routes
on M1 to M7, the partition on M1 to M6. What the block does at its pins and
registers is given in the interface description, and the sizes and budgets
behind this page are derived in the specification.

Views
-----

The views below are the hand-off of each level. ``make sut_port-abstract``
writes the partition's LEF and its Liberty views for the three corners from
the final, extracted partition database, and ``make LEVEL-final`` writes each
level's GDS, netlist, DEF and SPEF. In this release the top was placed,
clocked and routed against views written from the partition's global-route
database, and its ECO, final reports and sign-off read the views of the
partition's final database. Every figure that rests on a view is an estimate
until the block is signed off, and every timing figure involving a macro
rests on its typical-only view.

.. list-table::
   :header-rows: 1

   * - View
     - Top, ``biberach_sut``
     - Partition, ``sut_port``
   * - GDS
     - Whole die, partitions included
     - One partition
   * - LEF
     - Abstract with pins on the die edges and supply pins on M7
     - Abstract with pins on its edges and supply pins on M6
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), one file per
       corner
     - The same three corners, each written in a session of its own from an
       SDC without a driving cell
   * - Netlist
     - Verilog, with the partitions as instances of ``sut_port``
     - Verilog
   * - SPEF
     - One file, because ASAP7 has one RC set for every corner
     - One file
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The partition's Liberty view counts the partition's clock insertion delay
into its arcs. Use it only for the top's own timing, and time the flat
netlist of both levels when you need the boundary paths exactly
(``make flat-timing``). The flat timing counts the top's own pins from the
register that the top's constraints pick on their own, with the partitions as
views, so that both agree on the tester's edge. The view's ``clk_tx_queue`` output has a combinational arc
from ``clk_tx``, so that your timer propagates the port clock through the
partition to the queue macros' read clocks; the view writer's own
clock-to-output arc is replaced for that reason.

The views come with ``constraints/sut_port_arrival.tcl``, the mean clock
arrival at the partition's registers for each clock and corner. The top's
SDC gives it to a virtual clock of each port clock, against which the MAC
ports are budgeted, because the MAC ports' registers sit inside the
partition. Regenerate it whenever you rebuild the partition's views; the
top's placement redoes itself when it changes.

Clocks
------

All functional clocks are mutually asynchronous.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Insertion delay (estimate)
   * - ``clk_fab``
     - 1000 ps
     - Northwest corner of the die
     - About 250 ps to each partition pin at SS (budget 380 ps), at most
       180 ps inside a partition
   * - ``clk_tx0`` .. ``clk_tx3``
     - 941.176 ps
     - South edge, below partition P
     - Inside the partition only, about 540 ps at SS, plus the forwarded
       ``clk_tx_queue`` to port P's four queue macros
   * - ``clk_rx0`` .. ``clk_rx3``
     - 941.082 ps (+100 ppm)
     - South edge, below partition P
     - Inside the partition only, about 560 ps at SS
   * - ``clk_scan``
     - 10 ns
     - Applied to every clock pin in ``shift``
     - As the functional trees

The port clocks' insertion includes a line of buffers at each partition
pin, about 230 ps at SS, that brings their registers level with the
``clk_fab`` registers behind the top's trunk. In ``shift`` the clocks are one,
and every path between the domains is then timed. No sink sees more than
600 ps of insertion delay. The skew limit is 100 ps
per clock across the block and 80 ps within a partition. ``clk_fab`` reaches
every partition pin and every top tap over the same wire length, and its skew
is split into 50 ps inside the partition and 50 ps for the trunk and the top.
Apply each clock at its pin with the period above. A clock that is divided
outside the block must arrive at the pin as a clock, never as data.

Resets
------

Each clock has its own active-low reset pin. Assertion is asynchronous, and
release is synchronized inside the block by ``sut_reset_sync``, two edges of
the clock after the pin rises. The other registers take the synchronized
reset on a clock edge, so a domain's reset acts once its clock runs, and
every clock must run when its reset is released. ``clk_txP`` runs at its
rated period while ``rst_txP_n`` is released. If it stops, assert
``rst_txP_n`` before it runs again, and entries sent to port P meanwhile are
lost with the flush. The resets may be asserted and released in any order, and each one
alone has the effect given in the interface description.

The queue of a port is shared by ``clk_fab`` and ``clk_txP``, and its receive
FIFO by ``clk_rxP`` and ``clk_fab``. A reset of either side flushes the shared
state on both sides through a handshake, which finishes only while both clocks
run. Keep every clock running when you release a reset. While port P's
``clk_txP`` is stopped, a flush of its queue does not finish, and port P
returns no slot or destination credit until it does. The other ports are
not held up. You can assert ``rst_txP_n`` while ``clk_txP`` is stopped, for
example after the PMA has lost lock. The top level synchronizes the reset pin
into ``clk_fab`` and keeps port P's queue in flush from it, so port P takes no
more entries than the fabric held credits for, and it receives entries again
only once ``clk_txP`` runs and the flush has finished. Clear the fabric's
slot and destination credit counts while ``rst_fab_n`` is
asserted. The link of a port does not come up while ``rst_fab_n`` is
asserted.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, and
each port is driven by a BUFx4 into a 4 fF load. The outside of the block
must meet them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block
   * - ``fab_tdata``, ``fab_tuser``, ``fab_tvalid``
     - ``clk_fab``
     - 400 ps input
   * - ``fab_tready``, ``fab_credit``, ``fab_destination_credit``
     - ``clk_fab``
     - 450 ps output
   * - ``mac_txP_*`` outputs and ``mac_txP_ready``
     - ``clk_txP``
     - 420 ps
   * - ``mac_rxP_*``
     - ``clk_rxP``
     - 420 ps input
   * - ``rxtP_*`` outputs and ``rxtP_credit_*`` inputs
     - ``clk_fab``
     - 500 ps
   * - ``reg_*``
     - none
     - Four-phase handshake, untimed. ``reg_req`` is synchronized, and the
       other inputs must be stable while ``reg_req`` is high.

The partition's own budgets follow from these and from the top's wires, and
the specification derives them (section Port budgets). Since the MAC clocks
have no register at the top, the MAC budgets count from registers inside the
partitions, and you must align the MAC's clocks with the mean arrival inside
the partition, not with the clock pin.

Power
-----

The block has one supply, VDD, and one ground, VSS. The top's grid runs from
M1 to M7, and its supply pins are the M7 stripes, where the chip's grid feeds
the block. Each partition's grid runs to M6 and is fed only at its M6 pins by
the top's grid. The static IR-drop limit of 3% of the supply is split into 2%
on the top's grid and 1% inside each partition, because a partition's cells
see both drops in series. The grid is sized for 3 mW per queue macro and
6 mW per replay macro in addition to the cells' own power from the workload
run.

Scan
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are high, and ``clk_scan``
runs at 100 MHz on every clock pin. ``test_mode`` opens every clock gate and
passes each reset pin straight through its synchronizer. In ``func`` mode both
are low. There are eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``.
Partition P takes chains 2P and 2P+1. Every hop between the top's tree and a
partition's tree, or between clock domains, goes through a lockup latch. The
chains are stitched during implementation, and the RTL holds ``scan_out``
low. In ``shift`` mode every data pin, the MAC pins included, is timed
against the tester's reference register.

Registers
---------

``reg_addr`` is a word address. Every register and field is given in the
interface description.

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
   * - 0x000 to 0x00B
     - ``BLOCK_CONFIG``, ``CREDIT_ERROR``, ``DISCARD_COUNT_P``,
       ``QUEUE_LEVEL_P``
   * - 0x100 to 0x1FF
     - ``DEST_CAP_P_d`` at 0x100 + 0x40 x P + d
   * - 0x400 + 0x100 x P
     - Base of port P's registers, 0x400, 0x500, 0x600 and 0x700

Open items
----------

The following are open in this release:

* The partition's last build run through sign-off (fifteenth pass,
  012644e) has one register clock pin at 70.98 ps at typical,
  ``fifo_write_data[114]``, against the limit of 60 ps. The flow's ECO
  buffers it from 73939df on; a partition built so has not yet been signed
  off.
* Timing at every macro rests on typical-only views with a 10% derate.
* A reset of ``rst_txP_n`` after a restart and before the ``clk_fab`` side
  has re-based for the new session takes that session again. Neither end had
  come up in that session, so no frame of it can have been acknowledged.
* A restart request of a new far session that is followed within about
  three ``clk_rxP`` cycles by a late copy of the last exchange can leave the
  port up, where the link restart rules restart it. The port then records
  the new far session and sets the sequence number that it expects to 0, so
  the acknowledgement that it sends can go back where the far end had
  already sent data frames in the old session. A far end whose frames are
  not reordered never sends that pair.
