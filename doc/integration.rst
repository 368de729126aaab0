Datatype flattening engine: integration notes
=============================================

The engine is one hard block of 269.568 x 168.480 um in ASAP7, with 21 SRAM macros inside,
clocked by ``clk`` at 847 ps and by ``pclk`` at 10 ns. It is delivered in two revisions that
share the outline, every pin and every macro location, so a top can be floorplanned and
routed once for either. These notes say what the top needs to place, supply, clock and time
the block. The ports and their behaviour are specified in the interface notes
(Datatype flattening engine: interface), and the design in the specification
(Datatype flattening engine: specification).

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - contents
     - status
   * - base (``build/dtfe/views``)
     - the engine without the subarray constructor; a descriptor that reaches a kind-4 node
       ends with FORMAT
     - signed off (runs S5 and S6 in release 1.0; run RL2 on layout run H11 in release 1.1;
       runs RL3 and RL4 on layout run H12 in release 1.2; run RL6 on layout run H13 in
       release 1.3, commit 7ed348f)
   * - final (``build/dtfe_final/views``)
     - the base and the subarray constructor of the final RTL drop
     - signed off in release 1.0 (run SF3 on layout run F6), 1.1 (run RL2 on layout run H11),
       1.2 (run RL4 on layout run H12 with ECO trial E10, commit 9d31a00) and 1.3 (run RL6 on
       layout run H13, commit 7ed348f)

Both revisions are delivered because the subarray descriptor
encoding is not yet approved in the host driver interface. Take the final revision if the
encoding is approved, and the base if it is not: the base ends a descriptor that reaches a
subarray node with FORMAT. Either replaces the other with no change to the top's floorplan,
routing or power hookup. In release 1.0 the final revision kept less margin: +4.6 ps of setup
at SS against +5.0 ps, and a port-register clock offset of 38.2 ps against 23.9 ps, of 42.4 ps
allowed. Release 1.3's layouts come from layout run H13, which laid both revisions out again
after a mend of the DMA ports, in the same outline and with the same pins, pin order and macro
placement. The base's ECO stage now aims at 25 ps on paths from input ports (ECO trial E13),
and the final revision's ECO settings are those of release 1.2. Release runs RL5 and RL6
rebuilt both layouts from the RTL, with routed DEFs of md5 ``4475a519`` (base) and ``d230e567``
(final revision), the same as H13's, and identical views. The two layouts keep +2.6 ps (base) and +16.8 ps (final
revision) of setup in sign-off's slack check, and port registers within 34.3 ps and 40.8 ps
of the mean clock arrival in the own port-clock check at SS. The base is now the tighter of
the two on setup, and its margin is below release 1.0's. The final revision still has the
larger port-register offset. The figures below are release 1.3's, from the views and reports
of release run RL5 (commit 888e6f8), which RL6 (commit 7ed348f) wrote again unchanged, except where a figure names release 1.0, whose views
come from its commit, dfddc4e (layout runs R5 and F6).

Pins
----

Every signal pin sits on the die edge with its own shape, as the abstract gives it. Power
pins are on M9 over the whole die.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - layer
   * - west
     - descriptor stream (``desc_``)
     - 270
     - M4
   * - east
     - DMA ports 0 to 3 (``dma0_`` to ``dma3_``)
     - 484
     - M4
   * - north
     - APB, scan, ``test_mode``, ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - 105
     - M5
   * - whole die
     - ``VDD``, ``VSS``
     - 24 and 25 stripes
     - M9

The block routes on M1 to M7 and carries its grid on M8 and M9, so the abstract blocks M1
to M9 over the whole die. The top must not route over the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - insertion delay, early to late (SS)
     - notes
   * - ``clk``
     - 847 ps
     - 250 to 432 ps (base), 243 to 357 ps (final); 1.0: 253 to 375 and 252 to 371
     - core clock, also the scan clock of chains 0 to 7 in shift (10 ns)
   * - ``pclk``
     - 10 ns
     - 51 to 68 ps (base), 68 to 91 ps (final); 1.0: 50 to 61 and 76 to 90
     - APB clock, asynchronous to ``clk``, scan clock of chain 8

The insertion delays are those of the timing model at a clock slew of 0, derates included.
The port budgets count from the mean arrival at the registers, 316.7 ps on ``clk`` and
77.9 ps on ``pclk`` at SS in the base, and 311.2 ps and 98.9 ps in the final revision (the own
port-clock check in release 1.3; 319.4 and 318.2 ps on ``clk`` in release 1.0), so a top
that balances its clock to the block's ``clk`` pin should aim the launching and capturing
registers at that arrival.

Both resets are active low and asynchronous at the pin. Each is released through a
synchronizer inside the block.

* ``rst_n`` must be low for at least 8 ``clk`` cycles and at least 5 ``pclk`` cycles, with
  both clocks running (60 ``clk`` cycles at the nominal clocks).
* ``presetn`` must be low for at least 8 ``pclk`` cycles, with both clocks running.
* The two may be asserted alone or together, in any order and overlap, and released in any
  order. After power-up both must be asserted.
* The first transfer after a release is taken at the fifth edge of the domain's clock after
  the pin rises.

Scan and test
-------------

``test_mode`` and ``scan_en`` select the mode. In functional use both are held at 0, and the
timing models assume that. In scan shift both are 1 and both clocks run at 10 ns.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops, base
     - flops, final
   * - 0 to 7
     - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - ``clk``
     - 2,440 or 2,441 each
     - 2,594 or 2,595 each
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``pclk``
     - 58
     - 58

The scan flop has only an inverted output, so a chain of odd length inverts the shifted
data. The 14 flops of the synchronizers stay out of the chains. Every ``scan_out`` is low
in functional mode.

Power
-----

``VDD`` and ``VSS`` are M9 stripes 1.6 um wide, 10.8 um apart for each net, running north to
south over the whole die. The top connects to them from above, along their length.

Release 1.0's layouts drew 127.1 mW (base, sign-off runs S6 and RL1) and 129.3 mW (final
revision, SF3 and RL1) at SS (0.63 V, 100 C) on the workload run, about 202 and 205 mA. Release
1.3's draw 126.8 mW and 128.4 mW, about 201 and 204 mA, in the sign-off command's power check of
release run RL5. The static drop with ideal supplies at the M9 pins is 6.56 mV on ``VDD``
(1.04%) and 5.77 mV on ``VSS`` (0.92%) in both revisions of release 1.3 (run RL5), as it was in
release 1.0. The specification's limit of 3% a rail (18.9 mV) is shared between the
levels, since their drops add, so at those drops the top may spend at most 12.3 mV on ``VDD``
and 13.1 mV on ``VSS`` from its bumps to the block's pins. In both revisions of release 1.3 the
worst drop sits at a run-start bank near the south edge (``u_iov/u_start_bank2`` on ``VDD`` and
``u_iov/u_start_bank0`` on ``VSS``).

That total is not one figure of one kind. The sign-off command counts each SRAM twice: once
by the clock-pin energy of its Liberty view, charged on every clock edge of the workload, and
once more by the specification's figure for IR (3.0 mW a 256x128 macro, 1.8 mW a 256x64 and
1.1 mW a 256x32 at full clock), which the limits add to every instance. The static drop rests
on that total. The split, from the sign-off command's power report and its table of
instances (``make power-split``, ``flow/power_split.py``; release 1.0 from run RL1, whose totals
equal those of S6 and SF3, release 1.3 from release run RL5), with the current of each part at
0.63 V:

.. list-table::
   :header-rows: 1

   * - part
     - base, 1.0 (RL1)
     - base, 1.3 (RL5)
     - final revision, 1.0 (RL1)
     - final revision, 1.3 (RL5)
   * - total, on which the static drop rests
     - 127.1 mW, 202 mA
     - 126.8 mW, 201 mA
     - 129.3 mW, 205 mA
     - 128.4 mW, 204 mA
   * - standard cells
     - 16.4 mW, 26.0 mA
     - 16.1 mW, 25.6 mA
     - 18.5 mW, 29.4 mA
     - 17.6 mW, 28.0 mA
   * - of these: sequential, clock tree and gates, combinational
     - 10.1, 4.7, 1.6 mW
     - 9.6, 4.8, 1.7 mW
     - 11.5, 5.3, 1.7 mW
     - 11.0, 4.9, 1.7 mW
   * - of these: leakage; hold-repair cells
     - 1.1 mW; 0.04 mW
     - 1.2 mW; 0.03 mW
     - 1.3 mW; 0.03 mW
     - 1.3 mW; 0.01 mW
   * - SRAMs, Liberty clock-pin energy
     - 69.6 mW, 110.5 mA
     - 69.6 mW, 110.5 mA
     - 69.6 mW, 110.5 mA
     - 69.6 mW, 110.5 mA
   * - SRAMs, the specification's figures for IR
     - 41.1 mW, 65.2 mA
     - 41.1 mW, 65.2 mA
     - 41.1 mW, 65.2 mA
     - 41.1 mW, 65.2 mA
   * - standard cells with the specification's SRAM figures alone
     - 57.5 mW, 91.3 mA
     - 57.2 mW, 90.8 mA
     - 59.6 mW, 94.7 mA
     - 58.7 mW, 93.2 mA

Both SRAM parts are estimates: the macros have typical views only, whose clock-pin energy is
not a characterised figure of a real memory, and the specification's figures are planning
values. For the top's grid, take the block at the total that its drop is computed at (about
201 mA for the base and 204 mA for the final revision in release 1.3), which holds both SRAM
parts and so errs high. Where the top knows its memories' real figures, it can replace the two
SRAM rows with them and keep the standard-cell row, which is the block's own.

Timing models
-------------

Each corner has a model of its own, written in a session that loads only that corner's
cells, from the routed database with its extracted parasitics and the functional
constraints less the port drivers. The arcs count from the block's ``clk`` and ``pclk``
pins. The model's input slew is the table index, and the top's own drivers, loads and
port timing apply.

The written models are finished by the flow before they are handed over, because the
model writer was seen to leave out three things:

* The clock-to-output and clock tree arcs carried no derate. They are scaled by the block's
  own derates, 1.05 on late and 0.95 on early times, which gives the block's derated
  arrival exactly, since every delay on those paths is derated alike.
* The writer follows no cell arc that starts at an output pin, such as a full adder's carry
  output into its sum output. In release 1.3 port paths through such a cell read up to 3.4 ps
  fast in the base and 3.6 ps in the final revision (``dma0_req_valid``, setup, SS; release
  1.0: 4.9 and 12.1 ps at ``dma0_req_valid``).
* At input ports with a large net capacitance the setup tables rise too little with the
  input slew, by up to 2 ps at ``dma0_req_valid`` (13.5 fF) in release 1.0's base.

Each constraint table is raised, column by column, to the block's own timing at its data
slew where that is higher. The resets' arcs come from the block's one-period bound, which
ignores clock latency, so they are raised at every clock slew. The model file lists every
raised arc in a comment at its top: in release 1.3, 24 arcs at SS in the base and 29 in the
final revision, the largest of them on the resets (``rst_n`` up to 255.1 and 247.8 ps,
``presetn`` up to 54.2 and 68.8 ps).

The setup and hold arcs carry the block's derates already. A top that derates every cell
delay must therefore leave the block's instance at a derate of 1.0, or it counts them
twice. The arcs hold no clock uncertainty.

The check that ends ``make views`` compares every arc of every port in the SS, TT and FF
models with the block's own timing of the same database at that corner, and fails on any
arc that reads optimistic by more than 1 ps. Points a and d5 to d320 set the table
corrections, and points b and c test them elsewhere in the tables.

.. list-table:: Model against the block, worst arc in ps (release 1.3)
   :header-rows: 1

   * - corner
     - points
     - base, optimistic
     - base, pessimistic
     - final, optimistic
     - final, pessimistic
   * - SS
     - b (40 ps, 40 ps, 20 fF)
     - +0.04
     - 0.71
     - +0.04
     - 0.80
   * - SS
     - c (80 ps, 10 ps, 40 fF)
     - +0.04
     - 1.14
     - +0.04
     - 0.92
   * - FF
     - b
     - +0.04
     - 0.55
     - +0.05
     - 0.46
   * - FF
     - c
     - +0.04
     - 0.61
     - +0.04
     - 0.56

Points give the clock slew, the data slew and the top's load. The model's output tables
take the total net capacitance, which includes the block pin's own capacitance, so a load of
10 fF at the top is read at 10 fF plus that pin capacitance (1.54 fF at ``desc_ready`` in the
base of release 1.3). Reading the table at 10 fF alone shows that arc 3.0 to 4.3 ps fast, which
is what an earlier comparison took for optimism.

These are not in the models:

* Shift-mode timing. ``scan_en`` and ``test_mode`` are held at 0, so they and the scan ports
  have no arcs. Shift timing needs a flat run of the netlist and SPEF with the shift
  constraints.
* Arcs of ``apb_wdata[31:8]``, which no register reads. The resets have a setup arc and no
  hold arc.
* The bounds and false paths between ``clk`` and ``pclk``, which are internal to the block.
* Power in the models, and antenna figures in the abstract.
* Corner views of the SRAM macros. The kit has a typical view only, so TT and FF figures of
  paths through a macro are estimates. No port arc of either revision starts or ends at a
  macro.

Constraints
-----------

The block's constraints come as one file for each mode and corner (``dtfe_func_ss.sdc`` and
so on), written by ``flow/standalone_sdc.tcl`` from the constraints in ``constraints/`` and
the routed database. They read without the sign-off command's port-budget helper. Each port
delay is a plain number relative to the clock at its pin. The budget counts from the
register whose arrival lies nearest the mean arrival of all registers, with that register's
own early and late arrival, so an input's ``-max`` delay is the budget plus the late arrival
and an output's ``-max`` delay is the budget less the early arrival. At SS in the base, the
descriptor stream's 340 ps become 679.445 ps on inputs and 45.971 ps on outputs in release 1.3
(release 1.0: 682.686 and 43.876 ps, from its slightly later clock tree).

Read in a session with nothing of the sign-off command, the files time every port within
0.001 ps of the sign-off constraints in both modes and at every corner, when common path
pessimism removal is off in both (``make views`` in release 1.3, as in release 1.0). With it
on, the sign-off constraints' reference register shares the block's clock tree with the
launching registers and earns credit at the outputs, which the plain numbers do not. At SS it
reaches 23.0 ps in the functional mode and 31.1 ps in scan shift in the base, and 21.6 ps and
35.2 ps in the final revision (release 1.0: 35.6 and 16.4 ps). The standalone files are that
much more pessimistic at the outputs.

At SS, in the router's extraction, every port of both revisions keeps positive setup slack
under the standalone files. The worst five are the same inputs in both:

.. list-table:: SS, router's extraction, worst ports, setup slack in ps (release 1.3)
   :header-rows: 1

   * - port
     - base
     - final revision
   * - ``dma0_seg_ready``
     - 12.1
     - 17.9
   * - ``dma1_seg_ready``
     - 10.5
     - 20.7
   * - ``dma2_seg_ready``
     - 3.5
     - 19.8
   * - ``dma3_seg_ready``
     - 11.0
     - 22.5
   * - ``desc_valid``
     - 14.6
     - 19.5

These inputs read the same under the sign-off constraints, since the credit lifts only the
outputs, and every other port keeps about 30 ps or more. Sign-off's slack check, with its own
extraction, reads the base's worst path from ``dma2_seg_ready`` (into DMA port 2's FIFO read
select) at +2.6 ps, 0.9 ps below the views. It reads the final revision's worst path, from a
node buffer read into the walker, at +16.8 ps, which is an estimate, since the path starts at
an SRAM macro with a typical view only. A top that times the base from the views will see
``dma2_seg_ready`` that much better than sign-off does, and must allow for it in its own budget.
Release 1.0 kept 4.9 ps (base) and 2.3 ps (final revision) at its worst ports.

SRAM macros
-----------

The block's GDS holds the SRAM macros as references without layout, since the kit has none.
The top merges its own layouts of these into the chip GDS:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - instances
   * - ``fakeram_256x128``
     - 8
     - run banks
   * - ``fakeram7_256x32``
     - 9
     - run-start banks and the handle directory
   * - ``fakeram_256x64``
     - 4
     - node buffer

Files
-----

``make views`` writes the views of the base into ``build/dtfe/views``, and
``make REVISION=final views`` those of the final revision into ``build/dtfe_final/views``.
Each folder holds the same files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dtfe.gds``
     - layout with the cells' layouts merged in and the SRAM macros as references
   * - ``dtfe.lef``
     - abstract of class BLOCK with the signal pins, ``VDD`` and ``VSS``, and M1 to M9 blocked
   * - ``dtfe.v``
     - routed netlist without fill, decap and tap cells
   * - ``dtfe.def``
     - routed layout with fill
   * - ``dtfe.spef``
     - extracted parasitics of every net, with coupling lumped to ground, for every corner
   * - ``dtfe_ss.lib``, ``dtfe_tt.lib``, ``dtfe_ff.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``dtfe_func_ss.sdc`` to ``dtfe_shift_ff.sdc``
     - the block's constraints for each mode and corner, with plain port delays
   * - ``dtfe_layout.png``
     - the placed cells colored by unit, with the macros outlined

Integration example
-------------------

``make integration`` (and ``make REVISION=final integration``) builds a small top
(``flow/integration_top.v``) with a register on a top clock driving ``desc_valid`` through a
buffer and a register capturing ``desc_ready``, every other port passed to a top port, and
times one path into the block and one out of it at SS and FF. It reads the block once as
abstract and model and once as routed netlist and parasitics. It shows that the views link
and time. It is not a sign-off check, since the top has no wires of its own.

.. list-table:: Base, SS, slack in ps
   :header-rows: 1

   * - path
     - model
     - netlist and parasitics
   * - into the block, setup
     - 557.0
     - 550.4
   * - into the block, hold
     - -72.0
     - -63.9
   * - out of the block, setup
     - 214.2
     - 223.7
   * - out of the block, hold
     - 418.8
     - 411.6

.. list-table:: Final revision, SS, slack in ps
   :header-rows: 1

   * - path
     - model
     - netlist and parasitics
   * - into the block, setup
     - 549.0
     - 541.6
   * - into the block, hold
     - -79.6
     - -69.8
   * - out of the block, setup
     - 205.5
     - 217.4
   * - out of the block, hold
     - 430.8
     - 421.4

Both tables come from ``make integration`` on release 1.3's views, run on the build folder of
release run RL5 after the release target. On release 1.0's views (runs R5 and F6) the same
example read the base's path into the block at 619.0 ps of setup and -123.8 ps of hold in the
model. The model's setup arc at ``desc_valid`` is 62 ps larger in release 1.3 (147.4 against
85.2 ps at the smallest slews), which matches the 62.0 ps of setup lost, and its earliest clock
arrival is 3 ps earlier (250.1 against 253.1 ps). The change in hold was not traced. The hold
miss into the block is the top's. Its registers are clocked at the root, ahead of the block's
registers by the insertion delay given above, and a top must balance its tree to that delay.
The two readings differ by 6.6 to 11.9 ps in both revisions. In the flat run the nets that
cross the block's ports, ``clk`` among them, carry no parasitics, because the block's
parasitics are read below its instance and those nets belong to the top there. The
comparison is therefore indicative only. The per-arc check of the models is the one that holds
them to the block's timing.
