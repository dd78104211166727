ILION-SED integration notes
===========================

ILION-SED is hardened flat as one block, ``ilion_sed``, on IHP SG13G2. You place one instance of it in the chip and join it to the chip's clock, resets, register bus, sample source, event sink, scan controller and power grid. This note gives what you need for that. The figures come from the release run ``routed-ninth`` (release 1.2, commit ``943dadd`` with the flow of ``479321a`` and the RTL of ``ed94fe8``) unless a figure names another run.

The block is not signed off. Sign-off fails setup at the slow corner in the functional mode, with a worst slack of -1.048 ns inside the block and 1,050 endpoints missing by 361 ns in all. Hold is met in both modes at every corner. The README lists what else is still open.

Views
-----

``make views`` builds every view from the final database into ``build/flow/views/``. ``make check-views`` reads them back as you would and compares them with the layout and with the block's own timing.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ilion_sed.gds``
     - layout with the kit's cell and SRAM layouts merged, as sign-off's DRC and LVS read it
   * - ``ilion_sed.v``
     - netlist of the final database, without fill cells
   * - ``ilion_sed.lef``
     - abstract: pins, supply pins, L-shaped outline and obstructions
   * - ``ilion_sed_slow.lib``, ``ilion_sed_fast.lib``
     - timing models at the slow and fast corners
   * - ``ilion_sed_slow.spef``, ``ilion_sed_fast.spef``
     - extracted parasitics at the slow and fast corners
   * - ``ilion_sed_func.sdc``, ``ilion_sed_shift.sdc``
     - the block's constraints of each mode, readable without the sign-off helper

Outline and keep-out
--------------------

The die is 2,935 x 2,260 um. The south-west rectangle from (0, 0) to (977.76, 756.00) um belongs to the chip's process monitor. The block places no cell, macro, wire or supply stripe there, and its routing obstructions cover every layer of it.

The abstract states the L-shaped outline twice. An ``OVERLAP`` obstruction covers the L as two rectangles, (977.76, 0) to (2935, 756) and (0, 756) to (2935, 2260), so a placer that honours ``OVERLAP`` can place the monitor in the keep-out. The same two rectangles obstruct Metal1 to Metal5 and TopMetal1, so your router can use every layer in the keep-out. TopMetal2 is not obstructed anywhere, because the block leaves it to the chip.

No layer of the block's layout reaches into the keep-out, and the layout's boundary shape (189/4) is an L-shaped polygon that follows the outline. Keep the monitor's own wells and implants at the kit's spacing from the keep-out's edges. The abstract check (``make check-abstract``) finds no shape of either view in the keep-out on the layout of ``routed-ninth``. It tests each layout shape by its own outline, since the box of the L-shaped boundary covers the keep-out.

Pins
----

Signal pins are 0.20 x 0.72 um on Metal2 (north and south edges) and Metal3 (east and west edges), at the die edge. The table below is written by ``scripts/pin_map.tcl`` from the final database (``make pin-map``). Positions are pin centres, along x on the north and south edges and along y on the east and west edges. A bus is spread over the range given, interleaved with the other buses of its edge.

.. list-table:: Signal pins, from the final database by scripts/pin_map.tcl
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - ``axil_aclk``
     - north
     - Metal2
     - 1
     - 1420.80
     - 1420.80
   * - ``s_axil_wdata[31:0]``
     - north
     - Metal2
     - 32
     - 1421.76
     - 2112.00
   * - ``s_axil_awaddr[11:0]``
     - north
     - Metal2
     - 12
     - 1422.72
     - 2116.80
   * - ``s_axil_rdata[31:0]``
     - north
     - Metal2
     - 32
     - 1423.68
     - 2113.92
   * - ``s_axil_bready``
     - north
     - Metal2
     - 1
     - 1424.64
     - 1424.64
   * - ``s_axil_araddr[11:0]``
     - north
     - Metal2
     - 12
     - 1425.60
     - 2118.72
   * - ``s_axil_awvalid``
     - north
     - Metal2
     - 1
     - 1429.44
     - 1429.44
   * - ``s_axil_arvalid``
     - north
     - Metal2
     - 1
     - 1430.40
     - 1430.40
   * - ``s_axil_bvalid``
     - north
     - Metal2
     - 1
     - 1439.04
     - 1439.04
   * - ``s_axil_wstrb[3:0]``
     - north
     - Metal2
     - 4
     - 1441.92
     - 1512.00
   * - ``s_axil_rresp[1:0]``
     - north
     - Metal2
     - 2
     - 1443.84
     - 2112.96
   * - ``s_axil_rready``
     - north
     - Metal2
     - 1
     - 1453.44
     - 1453.44
   * - ``s_axil_awready``
     - north
     - Metal2
     - 1
     - 1462.08
     - 1462.08
   * - ``s_axil_rvalid``
     - north
     - Metal2
     - 1
     - 1463.04
     - 1463.04
   * - ``s_axil_arready``
     - north
     - Metal2
     - 1
     - 1464.96
     - 1464.96
   * - ``s_axil_wvalid``
     - north
     - Metal2
     - 1
     - 1485.12
     - 1485.12
   * - ``s_axil_bresp[1:0]``
     - north
     - Metal2
     - 2
     - 1486.08
     - 2114.88
   * - ``s_axil_wready``
     - north
     - Metal2
     - 1
     - 1513.92
     - 1513.92
   * - ``clk_core``
     - north
     - Metal2
     - 1
     - 2119.68
     - 2119.68
   * - ``evt_tdata[63:0]``
     - east
     - Metal3
     - 64
     - 148.68
     - 247.80
   * - ``evt_tvalid``
     - east
     - Metal3
     - 1
     - 198.24
     - 198.24
   * - ``evt_tready``
     - east
     - Metal3
     - 1
     - 199.08
     - 199.08
   * - ``scan_in[7:0]``
     - south
     - Metal2
     - 8
     - 1254.72
     - 1261.44
   * - ``scan_out[7:0]``
     - south
     - Metal2
     - 8
     - 1262.40
     - 1269.12
   * - ``rst_axil_n``
     - south
     - Metal2
     - 1
     - 1465.92
     - 1465.92
   * - ``scan_en``
     - south
     - Metal2
     - 1
     - 1466.88
     - 1466.88
   * - ``rst_core_n``
     - south
     - Metal2
     - 1
     - 1467.84
     - 1467.84
   * - ``scan_mode``
     - south
     - Metal2
     - 1
     - 1468.80
     - 1468.80
   * - ``smp_revolution``
     - west
     - Metal3
     - 1
     - 1081.08
     - 1081.08
   * - ``smp_data[95:0]``
     - west
     - Metal3
     - 96
     - 1081.92
     - 1178.52
   * - ``smp_angle[19:0]``
     - west
     - Metal3
     - 20
     - 1082.76
     - 1179.36
   * - ``smp_valid``
     - west
     - Metal3
     - 1
     - 1105.44
     - 1105.44

``scripts/check_abstract.py`` (``make check-abstract``) compares every pin shape of the abstract with the pin shapes and labels of the GDS, and fails on a pin that is missing, moved or on another layer, and on any shape of either view in the keep-out.

Clocks
------

``clk_core`` enters on the north edge at x = 2,119.68 um. It runs at 8.333 ns (120 MHz) at the slow corner. Its tree reaches the registers after the insertion delays below, taken from the models' clock tree arcs. The port budgets count from the mean arrival at the registers, and the hand-off constraints name the register nearest that mean at both corners (``u_ring_merge.g_seam[1].u_pool.g_entry[3].u_record.q[14]$_DFF_PN0_/CLK``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk_core`` insertion delay, earliest to latest clock pin
     - 1.456 to 2.399 ns
     - 0.704 to 1.172 ns
   * - mean arrival at the registers, and the reference register
     - 2.321 ns, 2.321 ns
     - 1.044 ns, 1.045 ns
   * - ``axil_aclk`` after ``clk_core``, rising edge at no load
     - 1.795 ns
     - 0.817 ns
   * - ``axil_aclk`` after ``clk_core``, rising edge at 20 fF
     - 1.819 ns (interpolated)
     - 0.828 ns (interpolated)

``axil_aclk`` is ``clk_core`` divided by two in the block's clock gate and buffered to the north edge at x = 1,420.80 um. It is high for one ``clk_core`` high phase in every two periods, so its rising edges follow every other rising edge of ``clk_core``. The divider has no reset and keeps dividing through both resets, so every period is two ``clk_core`` periods, in reset and in the first register cycle after it. Which of the two edges it follows is set at power-up, so no fixed phase to an outside count can be assumed. The model gives it as a combinational arc from ``clk_core`` and declares the division as a generated clock. Define it in your constraints as

.. code-block:: tcl

   create_generated_clock -name axil_aclk -source [get_pins u_sed/clk_core] -edges {1 2 5} \
     [get_pins u_sed/axil_aclk]

Time your AXI4-Lite master against ``axil_aclk``. The models give the ``s_axil_`` setup, hold and output arcs against ``clk_core``, because a timing model has arcs only for the registers of a clock that enters at a port. The block's registers behind them are clocked on the ``axil_aclk`` edges, so give those paths two ``clk_core`` periods:

.. code-block:: tcl

   set_multicycle_path -setup -end 2 -from [get_clocks axil_aclk] -to [get_clocks clk_core]
   set_multicycle_path -hold -end 1 -from [get_clocks axil_aclk] -to [get_clocks clk_core]
   set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks axil_aclk]
   set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks axil_aclk]

Scan shift runs the same tree at 40 ns (25 MHz), with ``scan_mode`` holding the divider's gate open, so ``axil_aclk`` then follows every ``clk_core`` pulse.

Resets
------

``rst_core_n`` and ``rst_axil_n`` are asynchronous, active low, and each must be held low for at least 8 ``clk_core`` cycles, with ``clk_core`` running, as the specification ("ILION-SED specification", section Resets) gives. Both are released inside the block through synchronizers (three flip-flops for the copy that resets the logic, two for the copy that resets the port handshake flip-flops), so their release needs no timing from you. The hand-off constraints bound the port paths to 5.0 ns (16.0 ns in ``shift``) in place of a clocked budget.

A reset of one domain alone behaves as "ILION-SED interface" states it. ``rst_core_n`` drops ``evt_tvalid`` at once and loses the events in the block, and ``rst_axil_n`` has no effect on the stream (section Event stream). After the second ``clk_core`` edge that follows the fall of ``rst_core_n``, the register slave holds off size-table accesses until the core reset ends, and ``rst_axil_n`` during any access drops the ``ready`` and ``valid`` outputs at once and abandons the access (section Requests that meet). ``rst_axil_n`` alone restores the register reset values (section Register interface), and the detection takes them only from the next revolution strobe (specification, section Resets).

Scan
----

Scan is full, in eight chains from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` and ``scan_mode`` are both high while shifting and low in functional use. ``scan_mode`` bypasses the reset synchronizers, so hold both resets inactive while you shift.

.. list-table:: Chain lengths after stitching (run ``routed-ninth``)
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flip-flops
     - 1,637
     - 1,637
     - 1,637
     - 1,637
     - 1,637
     - 1,637
     - 1,637
     - 1,638

Shift at 25 MHz or slower. In the ``shift`` constraints every scan, sample and stream port has a budget of 16 ns (40% of the period) each way against the mean arrival of ``clk_core``, and every register port the same budget against ``axil_aclk``, as in functional mode.

Power
-----

The supply pins are vertical TopMetal1 stripes, 4 um wide, 29 for VDD and 29 for VSS, each net at a pitch of 100.8 um and the two nets 50.4 um apart. They run from about y = 11 um to 2,249 um, and from y = 757.64 um where they pass over the keep-out. Strap them from TopMetal2 in horizontal straps at most 100.8 um apart, which is what the block's drop was analysed with: one feed point where each strap crosses a stripe, 575 on VDD and 568 on VSS.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block's own static drop (``routed-ninth``)
     - Left to the chip
   * - VDD
     - 3%
     - 0.28% (3.4 mV)
     - 2.72%
   * - VSS
     - 3%
     - 0.10% (1.2 mV)
     - 2.90%

The drops add, so the chip's grid down to these feed points may drop at most what is left. The block uses no TopMetal2. Your straps over it must keep the kit's rule TM2.bR: 5 um between TopMetal2 lines where one of them is wider than 5 um and they run side by side for more than 50 um, straps and rings included.

Antennas
--------

The block's own antenna repair covers the wires inside it. At its pins it adds nothing for you. The abstract carries no antenna values, so your antenna check cannot see the gates behind the block's inputs.

.. list-table:: What the block pins connect to, from ``scripts/pin_map.tcl`` (run ``routed-ninth``)
   :header-rows: 1

   * - Pins
     - Connected inside
     - Gate or diffusion area on the pin (um2)
   * - 122 inputs
     - ``sg13g2_dlygate4sd3_1`` (hold delay at the port)
     - gate 0.1092
   * - 67 inputs
     - ``sg13g2_buf_4``
     - gate 0.3146
   * - ``clk_core``
     - ``sg13g2_buf_16``
     - gate 1.4508
   * - ``s_axil_araddr[2]``
     - two ``sg13g2_buf_1`` and three ``sg13g2_antennanp`` diodes
     - gate 0.3614
   * - 6 inputs
     - nothing, unread (``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``, ``s_axil_wdata[31:30]``)
     -
   * - 107 outputs
     - ``sg13g2_buf_4`` output
     - diffusion 1.4136
   * - 8 outputs
     - ``sg13g2_tielo``, held at zero
     - diffusion 0.2992

Put an ``sg13g2_antennanp`` beside every block input that your nets drive, before global routing, or give your tools a copy of the abstract with ``ANTENNAGATEAREA`` on each input pin from the table. The block's outputs drive your nets from buffers with the diffusion area above.

Timing
------

The models are written by OpenROAD's ``write_timing_model`` from the routed block with its extracted parasitics, one session for each corner.

.. list-table::
   :header-rows: 1

   * - Model
     - Cells
     - SRAMs
     - Wires
   * - ``ilion_sed_slow.lib``
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - the kit's ``slow_1p08V_125C`` views
     - capacitance times 1.12
   * - ``ilion_sed_fast.lib``
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - the kit's ``fast_1p32V_m55C`` views
     - capacitance times 0.88

Each model is written from the block's functional constraints, with their 5% early and late derates on cells and nets, but without the driving cell on the inputs, so that your own driver is not counted twice. That includes the clock port, whose driver a model would otherwise count into every arc. ``clk_core`` carries the clock tree arcs (the insertion delays above).

The port budgets of the functional mode are below. Each counts from the mean arrival of ``clk_core`` at the registers, except the register interface, which counts from the ``axil_aclk`` pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Against
   * - ``smp_*``
     - 0.0 to 3.3 ns
     -
     - mean ``clk_core`` arrival
   * - ``evt_tready``, ``evt_tvalid``, ``evt_tdata``
     - 0.0 to 3.8 ns
     - 0.0 to 3.8 ns
     - mean ``clk_core`` arrival
   * - ``s_axil_*``
     - 0.0 to 8.3 ns
     - 0.0 to 8.3 ns
     - ``axil_aclk`` pin
   * - ``scan_in``, ``scan_out``
     - 0.0 to 3.3 ns
     - 0.0 to 3.3 ns
     - mean ``clk_core`` arrival

``make compare-model`` (``scripts/compare_model.tcl``) reads each model back in OpenROAD, with the abstract, in a one-instance wrapper that carries the budgets above (the mean arrival added to the ``clk_core`` budgets, ``axil_aclk`` and the multicycle paths as in Clocks), and sets its worst slack through each port group next to the routed block's own at that corner. The block side reads the extracted SPEF and the original constraints with one corner loaded, as sign-off does.

.. list-table:: Worst slack in ns, routed block (sign-off's way, one corner a session) against its model at the same budgets, run ``routed-ninth``
   :header-rows: 1

   * - Ports
     - Check
     - Block, slow
     - Model, slow
     - Model less block
     - Block, fast
     - Model, fast
     - Model less block
   * - ``smp_*`` inputs
     - setup
     - 2.737
     - 2.848
     - +0.112
     - 4.011
     - 4.095
     - +0.083
   * - ``evt_*`` inputs
     - setup
     - -0.034
     - 0.105
     - +0.139
     - 2.695
     - 2.777
     - +0.082
   * - ``evt_*`` outputs
     - setup
     - 2.888
     - 3.142
     - +0.254
     - 3.769
     - 3.845
     - +0.076
   * - ``s_axil_*`` inputs
     - setup
     - 2.309
     - 2.679
     - +0.370
     - 6.007
     - 6.144
     - +0.136
   * - ``s_axil_*`` outputs
     - setup
     - 6.993
     - 7.135
     - +0.142
     - 7.700
     - 7.743
     - +0.043
   * - ``scan_*`` inputs
     - setup
     - 3.255
     - 3.326
     - +0.071
     - 4.110
     - 4.171
     - +0.061
   * - ``scan_*`` outputs
     - setup
     - 3.492
     - 3.750
     - +0.258
     - 4.260
     - 4.338
     - +0.078
   * - ``smp_*`` inputs
     - hold
     - 0.650
     - 1.108
     - +0.458
     - 0.153
     - 0.334
     - +0.181
   * - ``evt_*`` inputs
     - hold
     - 0.878
     - 1.355
     - +0.477
     - 0.286
     - 0.467
     - +0.180
   * - ``evt_*`` outputs
     - hold
     - 0.407
     - 0.234
     - -0.173
     - 0.152
     - 0.107
     - -0.044
   * - ``s_axil_*`` inputs
     - hold
     - 0.200
     - 0.293
     - +0.094
     - 0.061
     - 0.105
     - +0.044
   * - ``s_axil_*`` outputs
     - hold
     - 0.420
     - 0.542
     - +0.122
     - 0.129
     - 0.180
     - +0.052
   * - ``scan_*`` inputs
     - hold
     - 0.262
     - 0.699
     - +0.437
     - 0.084
     - 0.246
     - +0.162
   * - ``scan_*`` outputs
     - hold
     - 0.512
     - 0.345
     - -0.167
     - 0.174
     - 0.131
     - -0.043

A positive difference means the model is optimistic. Treat the models with these margins:

- Input hold is optimistic by up to 0.48 ns at the slow corner and 0.18 ns at the fast one. Do not spend the model's hold margin on the ``smp_``, ``evt_tready`` and ``scan_in`` inputs. Time those paths flat from the netlist and the SPEF, or keep that much hold margin at the top.
- Setup is optimistic by up to 0.37 ns at the slow corner (``s_axil_`` inputs) and 0.14 ns at the fast one.
- Output hold is pessimistic by up to 0.17 ns at the slow corner and 0.04 ns at the fast one, so the model shows the ``evt_`` outputs at +0.234 ns where the block has +0.407 ns.
- The ``evt_tready`` input misses setup inside the block by 0.034 ns at the slow corner at its budget of 3.8 ns, one of the endpoints of the block's setup miss. Its model reads +0.105 ns.
- The reset inputs are not compared, because the block bounds them by a maximum delay that the wrapper does not carry.

The wrapper sets no derate. On the models of run ``routed-third``, with the block's 5% derates applied to the models' arcs at the top as well, the output hold slacks at the slow corner fell by a further 0.15 to 0.30 ns below the block's, so the models already carry the derates there. Set no derate on the models' arcs. That run was made by hand, is not part of ``make compare-model`` and was not repeated on later runs.

The SRAMs have Liberty views at all three of the kit's corners, so no figure here rests on a typical-only view. Their timing is the kit's characterized model of the macro, which no extraction of the block reaches inside, and the fast view is characterized at -55 C while the cells are at -40 C. Figures of paths into and out of the SRAMs are estimates for that reason, among them the read paths and the SRAM clock lead that the README gives. No port arc of the models passes through an SRAM, since every port is registered at the boundary.

Constraints and parasitics
--------------------------

The hand-off constraints are the block's own constraints with the sign-off helper resolved. In each mode the helper call that chose the reference register is replaced by that register's name, found from the final database with the tree built and both corners loaded, and nothing else changes. ``make check-handoff-sdc`` reads each of them on the final database with both corners loaded and without the helper. Both load with no warning and give the same worst slack as the originals at both corners, in all and through each port group. In a session with one corner loaded, as sign-off times the block, the helper picks the register nearest that corner's mean, and the slack of the port paths can then differ by the gap between the two registers' arrivals.

The parasitics are extracted with OpenRCX and the kit's rules (``rcx_patterns.rules`` of the platform). Before extraction the cut resistances of the technology LEF (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm) are set on the database, because the platform's RC settings, which earlier runs used, leave a tenth of those there. The nominal result is written once for each corner with its capacitance unit scaled, 1.12 pF at the slow corner and 0.88 pF at the fast one. Resistance is not scaled, since the kit gives one rule set. This is how sign-off extracts, and the SPEF files of ``routed-ninth`` were made the same way. Both match sign-off's parasitics of that run line for line apart from the date line, and sign-off's files end with a newline that the views' files lack. They also match the flow's own extraction in the final stage, which has no via step, so on this layout the cut resistances in the database do not change OpenRCX's result. The step is kept so that the method stays sign-off's.
