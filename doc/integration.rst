Gorgona-IFD integration notes
=============================

Gorgona-IFD is delivered as one hard block, ``gorgona_ifd``, routed flat in IHP
SG13G2 with eight SRAM macros of the kit. Signals are routed on Metal2 to
Metal5 and the supply is brought out on TopMetal1, so the chip can route over
the block on TopMetal2. Ports, registers and their behaviour are given in the
interface specification (Gorgona-IFD interface), and the function in the
specification (Gorgona-IFD specification).

Outline and pins
----------------

The block is a rectangle of width to height 1.3. The die measures 1952.16 x
1505.70 um around a core of 1932.00 x 1485.54 um, and the outline has been
fixed in the flow settings since the three-lane RTL freeze. The sample bus pins
lie on the west edge on Metal3, facing the channelizer. The AHB-Lite slave, interrupt, report stream,
core clock and reset and the scan pins lie on the south edge on Metal2.

The floorplan puts the die corner 1.26 um above the layout origin. The abstract
has its outline at the origin, and its FOREIGN statement carries the offset of
the GDS cell (0, -1.26 um).

Supply
------

The block has one supply pair, VDD and VSS, on vertical TopMetal1 straps of
2.2 um. Each rail has a strap every 75.6 um, and the straps of the two rails
alternate 37.8 um apart. The block draws no wire on TopMetal2, which belongs to
the chip grid.

The chip must feed the block where its horizontal TopMetal2 straps cross the
block's TopMetal1 straps, with a strap of each rail at least every 120 um. The
block's static IR drop was found with that feed (see Sign-off assumptions). The
drops of the block and of the chip grid add, so the chip grid's drop at the
block's supply pins must stay within what the specification's 3% per rail
leaves over the block's figure.

Power
-----

On the testbench's workload run the block draws 38.82 mW at the typical
corner (1.20 V, 25 C), 57,662 nJ over 1.485 ms of four snapshots and one
solve (run R61), of which the clock tree takes 6.72 mW. The figures come
from the routed netlist's activity without cell delays, so glitch power is not
counted. Release 1.0 drew 48.7 mW on the same run.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``clk_core``
     - 115 MHz
     - asynchronous to the others
   * - ``clk_sample``
     - 80 MHz, from the channelizer
     - asynchronous to the others
   * - ``HCLK``
     - 50 MHz, the fabric clock
     - asynchronous to the others

The block has 106 clock gates (``sg13g2_slgcp_1``): 56 on ``clk_core``, 2 on
``clk_sample`` and 48 on HCLK. Each gate heads the subtree of its register
group, and the clock tree is built through the gates. ``scan_en`` holds every
gate open in shift. The gating checks are timed like any path in both modes at
every corner. The specification (Clock gates and holds) lists the gated
groups.

Crossings inside the block go through two-stage synchronizers or handshakes.
In ``func`` each clock may run at or below its listed rate, provided the HCLK
period is more than 2.25 ``clk_core`` periods and the ``clk_sample`` period is
less than three HCLK periods (Gorgona-IFD specification, Clocks, resets and
modes). ``rst_core_n`` and ``rst_sample_n`` can be asserted and released at
any time. ``HRESETn`` must be released on an HCLK edge, as AHB-Lite requires,
because it is timed as an HCLK input. The minimum reset lengths are given in
the specification (Resets). In scan mode the reset ports reach the registers
directly.

Port timing
-----------

The port budgets of the interface specification (Port timing) count from the
mean clock arrival at the block's registers of the port's clock. The hand-off
constraints give the same budgets as delays from the block's clock pins (see
Timing views and constraints).

Sign-off assumptions
--------------------

The block's sign-off figures hold for the chip only while the chip meets the
conditions below.

.. list-table::
   :header-rows: 1

   * - Condition
     - Value at sign-off
     - Figures that rest on it
     - Set in
   * - supply feed
     - horizontal TopMetal2 straps of the chip every 120 um for each rail, VDD
       from y = 60 um and VSS from y = 120 um of the layout, joined to the
       block's TopMetal1 straps at each crossing (300 VDD and 312 VSS points)
     - static IR drop 0.078% per rail (run R61)
     - ``signoff/gorgona_ifd.toml``, power sources
   * - input drive
     - ``sg13g2_buf_4`` on each input, clock inputs included
     - port slack, clock arrival at the registers
     - ``constraints/gorgona_ifd_common.sdc``
   * - output load
     - 10 fF on each output
     - clock-to-output, port slack
     - ``constraints/gorgona_ifd_common.sdc``
   * - clock arrival
     - the chip's registers on the far side of a port are clocked at the mean
       arrival of that clock at the block's registers
     - port slack, port budgets
     - ``constraints/gorgona_ifd_func.sdc`` and ``_shift.sdc``
   * - clock arrival guard
     - the chip's clock arrival at the block may differ by up to 0.30 ns from
       the arrival that the block's views assume, and the block keeps at least
       +0.30 ns of functional setup slack at the slow corner for it
     - setup slack +0.642 ns (run R61)
     - ``signoff/gorgona_ifd.toml``, goal on the slow-corner setup slack
   * - on-chip variation
     - derates of 0.95 early and 1.05 late on cells and nets
     - all slack
     - ``constraints/gorgona_ifd_common.sdc``

A chip driver weaker than ``sg13g2_buf_4`` slows the block's inputs and, on a
clock pin, the whole clock tree of the block. A heavier load slows the outputs.
Both eat into the port budgets, and the chip must time them with the Liberty
views.

Programming
-----------

A run is started by writing GAIN and RUNCFG, then START. The results are
complete when STATUS.DONE is set, which raises ``irq`` when CTRL.IRQ_EN is 1.
With CTRL.RPT_EN at 1 when START is written, the 45 result words are also sent
on the report stream, and a new START is refused with an ERROR response until
the last word has been accepted. A receiver that does not accept the stream must
therefore run with RPT_EN at 0.

Memories
--------

The block holds eight SRAM macros of the kit: two ``RM_IHPSG13_2P_512x32``,
four ``RM_IHPSG13_1P_512x32`` and two ``RM_IHPSG13_1P_256x64``. The withdrawn
``RM_IHPSG13_1P_512x64`` shape is removed from the flow's run-time copy of the
kit's views, and a check fails on any netlist or layout that names it. The
macros' BIST ports are tied off and their delay pins tied to 1.

Scan
----

The block has full scan in eight chains. Chain k shifts from ``scan_in[k]`` to
``scan_out[k]`` on the rising edge of its clock. Each chain holds the registers
of one clock, so no chain needs a lock-up latch, and no chain inverts. The
macros are not in the chains.

.. list-table:: Scan chains of run R61
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Registers
   * - 0, 2, 4
     - ``scan_in[k]``
     - ``scan_out[k]``
     - ``clk_core``
     - 1,060 each
   * - 1, 3, 5
     - ``scan_in[k]``
     - ``scan_out[k]``
     - ``clk_core``
     - 1,061 each
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk_sample``
     - 136
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``HCLK``
     - 1,555

The chains hold 8,054 registers. Chain 7 is the longest, so a full load takes
1,555 shift cycles (62 us at 25 MHz). The lengths follow from the final netlist.
The spare flops are on no chain, and neither is the spare flop that the
``smp_ready`` fix took as ``busy_before``, so scan neither loads nor observes
it. ``make scan-chains`` prints each chain's ports, length and clock, and fails
when a chain's clock differs from the flow settings or a register is on no
chain.

Shift runs at 25 MHz (40 ns) on all three clock ports, with ``scan_mode`` and
``scan_en`` high. In shift each register loads its scan input, the clock gates
are held open by ``scan_en`` and the macros are disabled. Capture is done with
``scan_mode`` high and ``scan_en`` low. The block then works as in ``func``,
except that each reset port asserts and releases its registers directly,
without the reset synchronizers. In ``func`` both ``scan_mode`` and ``scan_en``
must be low, and each ``scan_out`` is held low by a gate with ``scan_mode``.

In shift each port has a budget of 10 ns in and out of the 40 ns period,
counted like the functional budgets from the mean register clock arrival.
``scan_in[0]`` to ``scan_in[5]``, ``scan_en``, ``scan_mode`` and ``rst_core_n``
are timed on ``clk_core``, ``scan_in[6]``, ``rst_sample_n`` and the sample bus on
``clk_sample``, and ``scan_in[7]``, the AHB-Lite and report ports on ``HCLK``.
The outputs follow the same split. The shift timing views give the chip's scan
timing at the slow and fast corners.

Metal fill and density
----------------------

The block fills its free standard-cell sites with the kit's filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``) and carries no metal, active or poly
fill. The chip's fill is made by the chip team at chip level, on the merged
chip layout with the block's GDS in place, so that fill shapes also go into the
block's free area and keep their spacing to its wires. The abstract obstructs
Metal1 to TopMetal1 over the whole block to keep the chip's router out. A fill
step that works from the abstract alone would leave the block unfilled.

The kit's density rules were not run on the block. They judge the density of
each layer over the whole chip and its coverage in any 800 x 800 um window of
the chip, and the block without fill fails them by construction. Its TopMetal1,
for instance, holds only the supply straps, which cover under 6% of the die
against the kit's minimum of 25%. The rules are meaningful only after the
chip's fill, so they belong to the chip's sign-off.

The kit asks for no fill keep-out over its SRAM macros. Their layouts carry no
nofill marker (datatype 23) on any layer and no NoMetFiller shape, and their
datasheets give no fill rule. The block adds no keep-out either.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff`` and
checks them, and ``make handoff-faults`` shows each check failing on a spoilt
copy of one view. The targets in the table build one kind of view each.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Target
     - Made from
     - Checked against
   * - layout
     - ``gorgona_ifd.gds``
     - ``handoff-gds``
     - the routed DEF merged with the kit's cell and SRAM layouts
     - one top cell, lying inside the die
   * - abstract
     - ``gorgona_ifd.lef``
     - ``handoff-lef``
     - the router's abstract of the final database, with the pins put in the
       order of the interface specification's port table, the outline moved to
       the origin, and obstructions written over the die
     - * read in OpenROAD
       * pins equal to the netlist's ports in name and direction, on the edge
         and layer of their interface and where the layout draws them
       * pin order
       * supply straps
       * obstruction cover
   * - netlist
     - ``gorgona_ifd.v``
     - ``handoff-netlist``
     - the final netlist, filler cells included
     - ports equal to the port table
   * - parasitics
     - ``gorgona_ifd_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``handoff-spef``
     - one extraction of the final layout, its capacitance scaled to the
       corner
     - * design name, all ports, each net closed
       * the same nets at each corner
       * total capacitance falling from slow to fast
   * - constraints
     - ``gorgona_ifd_func_slow.sdc``, ``_func_typ.sdc``, ``_func_fast.sdc``,
       ``_shift_slow.sdc``, ``_shift_fast.sdc``
     - ``handoff-sdc``
     - the mode's constraints with the common file written in, without the port
       drive, and with the port delays resolved at the corner
     - * SDC commands only, with no file sourced and no variable
       * no port drive
       * read by OpenSTA on the netlist with the kit's Liberty of the corner
       * each port delay equal to the specification's budget moved by the
         measured clock arrival
   * - timing
     - ``gorgona_ifd_func_slow.lib``, ``_func_typ.lib``, ``_func_fast.lib``,
       ``_shift_slow.lib``, ``_shift_fast.lib``
     - ``handoff-liberty``
     - the timing model of the final layout with the SPEF and the constraints
       of the same mode and corner
     - * read in OpenSTA
       * corner conditions
       * pins and directions
       * setup and hold arcs on each input timed in the mode that the logic
         reads, and a clock-to-output arc on each such output
       * the same arcs at each corner of a mode
       * clock-to-output falling from slow to fast

The pins of the abstract are grouped by interface as in the port table, buses
from the top bit down, with VDD and VSS last. VDD and VSS are the vertical
TopMetal1 straps alone. Metal1 to Metal5 and TopMetal1 are obstructed over the
whole die, except for a clearance of the layer's widest spacing rule round each
pin.

Timing views and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each timing view is a pair of files for one mode at one corner, the Liberty
model and the constraints it was written with. The views are written one corner
to a session, because a session with several corners loaded gives every view
the slow corner's clock-to-output. The functional mode has views at slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), and the shift
mode at slow and fast for the chip's scan timing.

Port delays in the hand-off constraints count from the clock edge at the
block's clock pin, taken as time 0 with no source latency and no drive. Each
delay is the specification's budget moved by the mean clock arrival at the
block's registers of that clock (macros aside), measured on the final layout
at the corner of the file. The outside register is taken to launch late and
capture early, so an input delay adds the late arrival for setup (``-max``) and
the early arrival for hold (``-min``), and an output delay subtracts the early
arrival for setup and the late arrival for hold. Because the arrival at the
slow corner is more than twice the fast one, one set of numbers cannot serve
both corners, and each corner has its own file. The arrivals are written at the
head of the port delays in each file.

.. list-table:: Mean clock arrival at the registers, ns, early and late, run R61
   :header-rows: 1

   * - Clock
     - Registers
     - Slow
     - Typical
     - Fast
   * - ``clk_core``
     - 6,363
     - 1.548, 1.779
     - 0.974, 1.125
     - 0.650, 0.756
   * - ``clk_sample``
     - 137
     - 0.773, 0.883
     - 0.492, 0.566
     - 0.334, 0.385
   * - ``HCLK``
     - 1,555
     - 1.749, 1.968
     - 1.086, 1.227
     - 0.710, 0.806

At chip level the block is timed from its Liberty views. Their setup, hold and
clock-to-output arcs are measured from the clock pins with the block's clock
tree included, and each clock pin carries the tree's insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``. The chip's clock tree
should balance the block's clock pins against the chip's registers with that
insertion delay, so that the registers facing the block are clocked at the
block's mean register arrival, as the budgets assume. The chip's
constraints define the clocks at the chip's ports. The hand-off port delays
and any clock latency must not be applied at the block's pins as well, because
the views already count the latency inside the block.

The hand-off constraints serve two purposes. They give the budget that each
chip path to or from the block must meet, counted from the block's clock pin at
that corner. With the hand-off netlist, the SPEF of the same corner and the
kit's Liberty, they also time the block alone as it was signed off, apart from
the port drive.

The views keep the block's derates (0.95 early, 1.05 late), so the chip must
not derate the block's arcs again. ``rst_core_n`` and ``rst_sample_n`` carry
setup arcs only in ``func``, from their one-period bound, and the scan ports
carry none there. Inputs that the logic does not read (``HTRANS[0]`` and
``HWDATA[31:13]``) have no arcs.

Parasitics
~~~~~~~~~~

The flow's extraction rules hold a nominal model only. The typical SPEF is that
extraction, and the slow and fast SPEF files scale its capacitance by 1.12 and
0.88 in their ``*C_UNIT`` line. These factors are the spread of the kit's max
and min rule sets about their nominal one, and the block's sign-off timing
takes the slow and fast corners the same way. Resistance is nominal at each
corner.

Release 1.2
-----------

Release 1.2 added the CORE_RESET register at 0x01C (Gorgona-IFD interface, Core
reset register), through which software resets the core domain as a lone
``rst_core_n`` of the minimum length does. The request clears both core reset
synchronizers, ``u_rst_core`` on ``clk_core`` and ``u_rst_core_hclk`` on HCLK,
together with ``rst_core_n``. Into ``u_rst_core`` it is a reset crossing from
HCLK. The release is taken on ``clk_core`` by the synchronizer as for
``rst_core_n``, and the path is bounded to one core period with no hold check,
like the reset ports. That bound stands in
``constraints/gorgona_ifd_func.sdc``, and the hand-off constraints carry it.
Into ``u_rst_core_hclk`` the path stays on HCLK, and its recovery and removal
are timed. In scan mode the request is forced off, and the tester alone drives
every reset.

Release 1.3
-----------

Release 1.3 changed nothing at the block's edge. Ports, pin shapes, pin layers,
pin order and the outline are release 1.2's: the flow places every signal pin
from the table of release 1.2's abstract, and ``make pin-table`` compares the
abstract with that table. Registers, addresses, clocks, modes and the reset and
scan ports are unchanged, so software and the chip's constraints need no
change.

In the HCLK cycle after ``rst_core_n`` falls the slave still takes a START or
stores a result word (Gorgona-IFD interface, Core reset timing). Software that
asserts ``rst_core_n`` through the chip must expect a START issued in that cycle
to end with ABORT, and a run whose word 44 is stored in it to end with DONE.

Release 1.4
-----------

Release 1.4 keeps release 1.3's constraints, floorplan, macros, pins and power
grid, and changes nothing at the block's edge: ports, pin shapes, pin layers,
pin order and the outline are release 1.2's (``make pin-table``), and
registers, addresses, clocks, modes, the reset and scan ports and the scan
chains are release 1.3's, so software and the chip's constraints need no change.
The views are built by ``make handoff`` into ``build/handoff``.

``smp_ready``. After each buffer release ``smp_ready`` rises one ``clk_sample``
cycle later than in release 1.3, and after a core reset during the processing
of a snapshot it stays low until a run captures again (Gorgona-IFD
specification, Reset-domain crossings). The fix is made in metal on the layout:
one spare flop, an inverter and a NOR2 of the spare cluster beside
``u_capture.smp_ready`` are wired in, and every cell, fill cell and pin stays
where it is. The netlist, the layout's metal, the parasitics and the timing
views change with the 12 nets routed again; the abstract does not.

Spare clocks. The spare flops are clocked (Gorgona-IFD specification, Spare
cells): 40 on ``clk_core``, 5 on ``HCLK`` and 3 on ``clk_sample`` below one
spare clock gate a domain, ``spare_gate_clk_core``, ``spare_gate_HCLK`` and
``spare_gate_clk_sample``, which stands beside its clock port on the port's net.
A gate's enable is tied low and its test enable is on ``scan_en``, so in the
workload the spare flops take no clock edge and draw no clock power, and in
shift they take the shift clock. The flop that the ``smp_ready`` fix took is
clocked from the leaf of ``smp_ready``, like any register. The spare flops are
on no chain, so chain lengths are release 1.3's. A chip's timer that propagates
clocks through a clock gate whose enable is constant, as OpenSTA and the
sign-off command's timer do, sees every spare flop clocked in both modes; one
that stops the clock there sees them unclocked in the workload mode only. The
spare gates and their trees add three clock gates on the clock ports' nets and
48 buffers below them, inside the block.

The chip's structural checks need no entry for the spares: their inputs are
tied by their own tie cells, their clock pins are driven, and nothing reads
their outputs. ``make spare-report`` lists every spare left, 1,032 in 49
clusters, with its master, place, cluster, clock domain and nearest control
register, which a metal-only fix starts from.
