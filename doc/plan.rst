ILION-SED specification
=======================

ILION-SED is the detection path of the wide-angle darkfield channel of an unpatterned-wafer inspection ASIC. Eight photomultiplier anode lanes deliver one column of 12-bit samples per cycle. You get one event on a 64-bit AXI4-Stream for every scattering cluster that the block has followed across one or more revolutions of the wafer. The block is hardened flat on IHP SG13G2 at 120 MHz and holds seven SRAM macros.

The ports and registers are given in the interface description (the companion document "ILION-SED interface"). This document gives the behaviour, the clocking and resets, the floorplan and the main sizes.

Data flow
---------

Every cycle of ``clk_core`` one column enters the port registers and moves down a fixed pipeline:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sed_capture``
     - port registers, per-lane baseline and correction, angle and strobe alignment, the core copy of the settings
   * - ``sed_matched_filter``
     - eight lanes of a symmetric ``TAPS``-tap FIR along track
   * - ``sed_peak_finder``
     - 3x3 local maximum over lanes and columns above the threshold
   * - ``sed_compaction``
     - packs the peaks of one column into four candidate slots
   * - ``sed_ring_merge``
     - matches candidates against the records of the previous revolution, keeps the two record rings
   * - ``sed_event_path``
     - close queue, size-table lookup, event FIFO and the stream output
   * - ``sed_registers``
     - AXI4-Lite slave and register file on ``clk_axil``

Columns
~~~~~~~

A column is the content of the sample port registers in one cycle. A cycle in which ``smp_valid`` was low gives a blank column. The front end advances every cycle, so the latency of every column is the same whatever the pattern of ``smp_valid``.

- A valid column carries ``smp_data``, ``smp_angle`` and ``smp_revolution`` as sampled.
- A blank column has every corrected sample at zero, leaves the baselines unchanged, carries the angle of the last valid column (zero after a core reset) and never carries a strobe.

A valid column with ``smp_revolution`` high is a strobe column and starts a revolution. The angle is a 20-bit count of the spindle position, and one revolution is 2\ :sup:`20` counts. Within a revolution the angles of successive valid columns are expected to increase. The block does not check this.

Baseline
~~~~~~~~

Each lane keeps an 18-bit accumulator ``A`` that holds 64 times its baseline, cleared by a core reset. For a valid column with sample ``x`` the lane computes, from the accumulator value before the column:

- the baseline ``b = floor(A / 64)``,
- the corrected sample ``s = x - b`` if ``x > b``, else 0,
- the next accumulator ``A' = A + x - b``.

This is a running average of weight 1/64, floored. ``A`` never exceeds 64 x 4095, so 18 bits suffice. A blank column leaves ``A`` unchanged and has ``s = 0``.

Settings by revolution
~~~~~~~~~~~~~~~~~~~~~~

The threshold, tolerance, coefficients and both shifts are written through AXI4-Lite into the register file. When a strobe column is captured, ``sed_capture`` copies them. The merge takes its copy of the tolerance only at a strobe that it accepts (see Revolution change). Each later unit takes its own copy of the values that it uses when that strobe column reaches it, so every setting applies exactly to the columns of the revolution that the strobe starts, at every stage. An ignored strobe updates every copy but the merge's tolerance, from its own column on. A setting written during a revolution therefore takes effect at the next strobe. After a core reset the copies hold the register reset values until the first strobe. A reset of the register domain alone changes the register file but none of the copies.

Matched filter
~~~~~~~~~~~~~~

The filter has ``TAPS`` taps, with ``TAPS`` odd and from 5 to 9 (5 in this implementation, chosen at the first synthesis), and ``k = (TAPS - 1) / 2``. The coefficients are 6-bit unsigned values ``c0`` (centre) to ``c4``. ``c(j)`` for ``j > k`` is ignored. For lane ``n`` and column ``t`` the raw sum is

``raw(n, t) = sum over j from -k to k of c(|j|) x s(n, t + j)``

where ``s(n, t)`` is the corrected sample of column ``t``. Columns before the first one after a core reset count as zero. With the filter shift ``S`` (0 to 15) the output is

``f(n, t) = min(65535, (raw + R) >> S)``, with ``R = 2^(S - 1)`` for ``S > 0`` and ``R = 0`` for ``S = 0``.

This rounds half up and saturates to 16 bits. The coefficients and shift are those of the revolution of column ``t``. The largest raw sum is 9 x 63 x 4095, which fits in 22 bits.

Peak rule
~~~~~~~~~

The filter outputs are ordered by column first and lane second: ``(t1, n1)`` comes before ``(t2, n2)`` when ``t1 < t2``, or ``t1 = t2`` and ``n1 < n2``. The output ``f(n, t)`` is a peak when

- ``f(n, t)`` is greater than the threshold of the revolution of column ``t``, and
- for each neighbour ``(m, u)`` with ``|m - n| <= 1``, ``|u - t| <= 1``, ``0 <= m <= 7`` and ``(m, u) /= (n, t)``: ``f(n, t) > f(m, u)`` if the neighbour comes first in the order, and ``f(n, t) >= f(m, u)`` if it comes later.

Lanes 0 and 7 have only the neighbours that exist. Blank columns are columns like any other, so a blank column can hold a peak, and it then carries the angle of the last valid column. Exactly one output of a plateau of equal values wins, the first in the order. Two adjacent lanes of one column can never both be peaks, so a column holds at most four.

Compaction
~~~~~~~~~~

The peaks of one column fill candidate slots 0 to 3 in increasing lane order. Each slot carries a valid bit, the lane (0 to 7) and the amplitude ``f``. The column's angle and strobe travel with the slots.

Latency
~~~~~~~

A column is on the sample ports in cycle 0 and in the port registers in cycle 1. Its candidates are in the compaction output registers in cycle ``8 + k``. The stages are the port register, the baseline, ``k`` columns of filter look-ahead, three filter arithmetic stages, one column of peak look-ahead, the peak decision and the compaction. This gives 10, 11 and 12 cycles at 5, 7 and 9 taps, inside the specification's limit of 13 cycles. The latency does not depend on ``smp_valid``.

Records and matching
--------------------

A record follows one scattering cluster from one revolution to the next. It is one 64-bit word.

.. list-table:: Record word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - angle
     - angle of the candidate that opened the record
   * - 22:20
     - lane
     - lane of the last candidate that extended the record
   * - 38:23
     - peak
     - largest amplitude of the cluster
   * - 58:39
     - sum
     - summed amplitude, saturating at 2\ :sup:`20` - 1
   * - 62:59
     - count
     - number of revolutions that saw the cluster, saturating at 15
   * - 63
     - closed
     - the record has closed and waits for the event path

Matching rule
~~~~~~~~~~~~~

The merge starts at the first strobe after a core reset. Candidates of earlier columns are dropped without being counted. In each revolution the records of the previous revolution form the previous list ``P``, in ring order. Let ``T`` be the revolution's tolerance (0 to 65535). A candidate with angle ``a`` and lane ``l`` matches a record of ``P`` with angle ``b`` and lane ``L`` when

- the angle difference ``d = a - b``, taken modulo 2\ :sup:`20` into the range -2\ :sup:`19` to 2\ :sup:`19` - 1, lies between ``-T`` and ``T``, and
- ``L - l`` is 3, 4 or 5.

``L`` is the lane that the record had in ``P``, whatever the revolution has done to it since. A record in lanes 0 to 2 can never match. A candidate that matches several records goes to the oldest, which is the one with the largest ``d``. Records of equal angle are taken in ring order. The choice of one candidate never depends on the others, so the order of candidates within a column does not matter.

A record that gets candidates is extended: its peak is the largest of its peak and their amplitudes, its sum is increased by their amplitudes, its count is increased by one for the revolution, and its lane becomes the lane of the last of its candidates in column and slot order. Its angle does not change. A candidate that matches no record opens a new record with its own angle, lane and amplitude as peak and sum, and a count of one.

At the end of the revolution each extended record and each new record belongs to the current list ``C``, and each record of ``P`` that got no candidate closes and becomes an event. ``C`` is ordered by angle. Among records of equal angle the extended records come first, in their ``P`` order, followed by the new records in the order of their candidates. ``C`` is the list ``P`` of the next revolution.

This rule matches across the index in both directions. A record of angle 2\ :sup:`20` - 2 matches a candidate of angle 3 in the next revolution when ``T >= 5``. A record of angle 2 matches candidates at the start of the next revolution and candidates within ``T`` of its angle at the end of it.

Records rings
~~~~~~~~~~~~~

``C`` and ``P`` live in two rings, A and B, of 1,024 records each. A ring is two banks of one ``RM_IHPSG13_1P_512x64_c2_bm_bist``, with record ``i`` in bank ``i mod 2`` at address ``i / 2``, so two records can be read or written in one cycle. During a revolution the previous ring is read and the current ring is written, and the roles swap at each accepted strobe.

Seam records are records whose angle lies within ``T`` of the index (``b <= T`` or ``b >= 2^20 - T``). They do not go into the rings. They stay in seam entries next to the window for the whole revolution and are matched there by the same rule. A seam record in lanes 0 to 2 keeps its entry too and closes at the drain that ends the next revolution. Each end of the revolution has a pool of eight entries, shared by the records of the previous revolution and the new seam records of the running one, so at least four are free for each while no closed seam record waits for the close queue. A closed seam record keeps its entry until the queue takes it, so with the stream stopped fewer than four can be free for the running revolution. A seam record that finds no free entry goes into the ring instead and is counted in ``SEAM_LOST``. The drain at a strobe does not wait for closed seam records. It can then miss a match across the index. A record is classified by the tolerance of the revolution that writes it, so a change of tolerance can also cost matches across the index in the first revolution after it.

Window
~~~~~~

Candidates meet the previous records in a window of eight entries. Each cycle the four candidate slots are compared with all eight window entries and with the eight seam entries. Records enter the window in ring order through read-ahead registers at the SRAM outputs and never move inside it. A head pointer retires up to two records per cycle, once the record's angle plus the tolerance is below the angle of the column being matched. An extended record is written to the current ring when it retires. A record that retires without candidates closes.

Records in lanes 0 to 2 and records marked closed can never match. They are read into a buffer of four records without taking a window entry, and they close from it as soon as the close queue has room. A buffered record that is still waiting when every record read before it has retired, and the columns have passed its angle, retires in its place like any other record: it enters the close queue if the queue has room, and is otherwise carried into the current ring as described under Closing and events. When the buffer is full, such a record takes a window entry instead and retires from it when it expires. For the same reason a record whose latest lane is 0 to 2 closes when it is written, if the close queue has room, instead of waiting for the next revolution. Its event is the same, and it leaves one revolution earlier.

The window has a second bank of eight entries that collects a copy of the first eight records written into the current ring. At an accepted strobe the banks swap, so the next revolution starts with a full window, and the reads of the new previous ring continue behind it while the last writes of the finished revolution complete. Reads of a ring have priority over its writes, except that the running revolution's reads give way to the drain's writes into the same ring on one SRAM bank while three or more records read from that bank wait in the read-ahead registers. In turn, the drain's reads give way to the running revolution's writes into the drained ring while four or more of its retired records wait, unless those writes wait for the drain's read position.

A record is lost to the window when a column has it in reach (its angle minus the tolerance at or below the column's angle, its angle plus the tolerance at or above it) while the record waits outside the window, in the read-ahead or still in the ring, and that column either has candidates or leaves every entry taken after its intake. A lost record can miss matches, and it still enters the window when an entry frees. It is counted once in ``WINDOW_LOST`` when it leaves the read-ahead, as it enters the window or, in the drain, as it retires, so the count can follow its column by many cycles. A column without candidates can cost no match, and it counts only when it leaves the window full, so that the count also shows a window that overflows while the stream carries no peaks. Each window bank keeps the reaches of the counting columns as six stretches of angle, one for each run of overlapping reaches, and drops a stretch once every record outside the window lies beyond it. When a seventh separate stretch comes while a record of the oldest still waits outside, the two oldest merge, and a record in the gap between them, which no column had in reach, is counted as well. No record is lost to the window while every closed stretch of angle of length ``2T`` holds at most six records that take window entries and at most two such records come due between one valid column and the next. These are the records of lanes 3 to 7 that are not seam records, and, while the buffer is full, the closed and low-lane records that the buffer cannot take. A run of blank columns while the spindle turns, or a jump of angle between valid columns, can bring more due at once. At two such records per column this allows a tolerance of one column pitch, and at one record per column a tolerance of two column pitches. These are the largest tolerances that the window covers.

New records and the ring writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new record must not be written ahead of a previous record of smaller angle, so it waits in the new-record queue until every previous record of its own revolution that could come before it has retired. The ring writer merges the retired records and the new records by angle and writes up to two per cycle. A candidate that finds the new-record queue full is dropped and counted in ``CANDIDATE_LOST``. A record that finds its ring full (1,024 records) is dropped and counted in ``RING_LOST``.

The queue has 16 entries, which both window banks use. At an accepted strobe the finished revolution's new records that still wait stay at the front of the queue, and the running revolution's new records queue behind them. Each bank takes its own records from the start of its own run, so a record of the running revolution never waits for the drain, and the ring writer always sees the running revolution's oldest new records. An entry that the ring writer takes a record from is free for the candidates of the next cycle. When the running bank takes records while the finished revolution's run still waits, that run moves up by the same number of entries in the next cycle, so those entries are free one cycle later, from the second cycle after the take. A candidate is dropped when the records held at the start of its cycle and its column's candidates in lower slots take every entry that is free in that cycle.

A new record waits only for previous records that can still be written open ahead of it. Once the column has passed the new record's angle by the tolerance, no previous record of smaller angle can be matched any more. While no window entry and no retired record carries an update, every such record can only close, so the new record is written ahead of those that have not yet retired, and ahead of a retired one that closes in the same cycle. A retired record that must be carried keeps its turn at the write slots. A jump of angle that brings many previous records due at once therefore does not hold the revolution's new records in the queue until the strobe.

During a drain, the finished revolution's waiting records wait only for that revolution's window and held records ahead of them in ring order. A previous record that the drain takes without having read it into the window can never be matched, so it never holds them back either. It closes, or it is carried behind them with its closed bit set, whatever its angle (see Closing and events). At a strobe, the finished revolution's waiting records are written once the window and held records ahead of them have retired, however long the drain runs. Until then they keep their entries, so where they fill the queue, the running revolution's first candidates are dropped. The running revolution's records never wait for the drain.

Revolution change
~~~~~~~~~~~~~~~~~

At an accepted strobe the revolution ends. The window entries and seam entries of the finished revolution retire at once in ring order, followed by the records of the previous ring that were never read. Extended ones are written to the current ring, the others close. This drain finishes within 48 cycles when the revolution's columns covered the angles of the previous records and those records were at most two per column, which is the normal case. A strobe that arrives while the drain of the previous one still runs is ignored: its column is an ordinary column of the running revolution, and ``STROBE_IGNORED`` counts it. Strobes at least 64 columns apart are always accepted in the normal case.

Closing and events
------------------

A record closes when it retires without candidates, at the drain, or as it is read if it is already marked closed or lies in lanes 0 to 2. A closing record enters the close queue of the event path, which takes up to two records per cycle. When the queue has no room, the record is instead carried into the current ring with its closed bit set, at its place in angle order, and it closes again when the next revolution reads it. A record that a new record of larger angle has passed (see New records) is carried behind that new record instead, so a closed record can stand in a ring out of angle order. No candidate is ever matched against it. A closed record that finds both the queue and its ring full is lost and counted in ``EVENT_LOST``. During a drain, a closing record of the running revolution is carried at once when the drain and the seam entries hold both places of the queue and four or more of the revolution's retired records wait. A seam record that closes is never carried into a ring: it waits in its seam entry until the queue has room, and the entry is free again once it has left.

The event path takes one record per cycle from the queue, looks up its size code and writes the event into the event FIFO, two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` of 256 words. The FIFO feeds a registered AXI4-Stream slice at the east edge. The size-table index is

``index = min(255, sum >> Z)``

where ``Z`` is the size shift (0 to 15) of the latest strobe column that has reached the event path when the record is looked up, and the size code is the table's 16-bit entry at that index. An AXI4-Lite access to the size table takes the table SRAM for one core cycle, and the lookup waits for that cycle.

.. list-table:: Event word on ``evt_tdata``
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - angle of the record
   * - 22:20
     - lane of the record
   * - 23
     - zero
   * - 27:24
     - count
   * - 31:28
     - zero
   * - 47:32
     - peak
   * - 63:48
     - size code

Events leave in the order in which their records close. That is mostly ring order within a revolution, but a closed or low-lane record waiting in the buffer closes as soon as the queue has room, which can be ahead of window records of smaller angle. A record carried as closed leaves when the next revolution reads it, so it needs one more full revolution of columns. You should therefore treat the order of events as free, and end a scan with at least two revolutions that cover the whole angle range if you need every cluster reported.

With ``evt_tready`` high the stream takes one event per cycle. In a steady load of two records per column, one of which closes per column on average, nothing is lost. When a whole ring closes in one revolution with no new records, the close queue and FIFO take what the stream cannot, and the rest is carried into the current ring as closed records and leaves in the next revolution, without loss.

The event path takes one close per cycle, so closes beyond one per column are carried into the current ring and close again in the next revolution. Carried, extended and new records share the ring's two writes per cycle. Nothing is lost while they average at most two per column and the new records that wait, of both revolutions together, fit the new-record queue's 16 entries as stated under New records. Beyond that, candidates are dropped and counted in ``CANDIDATE_LOST``.

Clocks
------

``clk_core`` runs at 8.333 ns (120 MHz) at the slow corner. ``sed_clock_divider`` makes ``clk_axil`` at 16.666 ns with an ``sg13g2_slgcp_1`` clock gate opened on every other core cycle, so both clocks share one tree and every path between them is synchronous. The divider's toggle flip-flop has no reset, so ``clk_axil`` is divided by two in every state, resets included. The gate output is forwarded to the output ``axil_aclk``, and the AXI4-Lite ports are timed against that pin.

Register groups with a load enable are clocked through ``sed_clock_gate`` (an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``).

Clock tree targets
~~~~~~~~~~~~~~~~~~

The tree is judged at the slow corner, where the period of 8.333 ns binds. The limits below follow from that period, the setup uncertainty of 0.25 ns and the SRAM read time, and the project's clock tree check holds every layout to them.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit at the slow corner
   * - SRAM clock pin ahead of the mean core register arrival
     - 0.5 to 0.8 ns
   * - Spread of register arrivals (latest less earliest), each clock
     - 0.5 ns at most
   * - Mean register insertion delay, each clock
     - 2.5 ns at most

The SRAM read takes 6.4 to 6.7 ns at the slow corner from the SRAM clock pin to valid data. With the uncertainty taken off, the period leaves 8.333 - 0.25 - 6.7 = 1.38 ns for the read data to reach its register, and the SRAM clock lead adds to that. The lead is measured against the mean register arrival, but a register at the early end of the spread sees it shortened by its own distance below the mean, up to half the spread. A spread of 0.5 ns leaves every register a lead of at least 0.25 ns at the low end of the window, which is as much as the setup uncertainty. The same spread bounds what a register-to-register path loses between its latest launch and its earliest capture.

The constraints derate cells and nets by 5% late and early. A path whose launch and capture clocks part near the root therefore loses about a tenth of the insertion delay to the derates. A mean insertion delay of 2.5 ns keeps that loss within the setup uncertainty of 0.25 ns, which is 3% of the period.

The tree stage rates clock wires for its placement estimates with a resistance and capacitance fitted to the extracted arrivals of a routed layout (``CLOCK_WIRE_RES`` and ``CLOCK_WIRE_CAP``). Note that a new tree is compared with these limits only after routing, because the estimate of the SRAM leads was still 0.1 ns off the extraction when it was fitted.

The tree builder balances the clock gates' branches against the ungated registers with a chain of delay buffers on the register trunk, and in run ``routed-eighth`` that chain set the mean at 2.56 ns. The tree stage therefore takes the last buffer of the chain off (``CLOCK_TRUNK_DELAY_CUT``) and hangs every gated branch that misses its target by more than 0.1 ns on a tap of the ungated tree. The target is the mean of the ungated registers less 0.08 ns (``CLOCK_GATED_LEAD``), because on the extracted wires of that run the gated branches came out 0.09 ns later against their estimate than the ungated tree did. Where the taps within 400 um are full, a gate gets a tap buffer of its own, hung one level higher up. A gate that still misses by 0.2 ns looks as far as 800 um, and an SRAM whose clock still leads by more than 0.7 ns gets pad buffers ahead of its tap buffer.

Sign-off holds the clock pin of every flip-flop to 150 ps at the typical corner. A record's flip-flops lie along its data, so the tree builder's leaf clusters can spread far. The tree stage splits a leaf buffer whose loads spread over more than 400 um (``CLOCK_LEAF_SPAN``) and hangs the copy on the same input net. Where that net already carries eight buffers, as below every seam pool gate, its driver first gets a copy beside it, and the leaf's copy hangs there at the same depth.

One wire rating cannot read both the long trunk nets and the short leaf nets, and on the routed layout the branches of the tree drift up to 0.1 ns apart from the estimate. The spread is therefore finished on the routed layout. The skew stage extracts the filled database and delays the earliest registers, by a chain of ``sg13g2_buf_2`` ahead of their leaf buffer, or ahead of the register where the tree builder hung it on an upper net, until the spread is within 0.45 ns (``CLOCK_SPREAD_TARGET``). A chain is never so long that its latest register passes the latest of all. The 0.05 ns below the limit is kept for the timing ECO, whose hold buffers and resized cells change the wires after it. A chain that drives several registers itself ends in an ``sg13g2_buf_8``, since chains of ``sg13g2_buf_2`` alone drove up to seven registers in run ``routed-eighth``, with clock edges of up to 175 ps at the typical corner.

Resets
------

Each reset has its own ``sed_reset_sync`` with two outputs. The synchronous copy asserts and releases through a chain of three flip-flops of its clock and resets every flip-flop of its domain, so a reset never changes a flip-flop under a sampling edge of the other domain or the input of an SRAM inside its setup window. The asynchronous copy asserts at once and is released through a chain of two flip-flops of its own, so it never leaves reset after the synchronous copy. It resets only the port handshake flip-flops (``evt_tvalid`` and the AXI4-Lite ``ready`` and ``valid`` outputs), so no port accepts or offers a transfer while the logic behind it is in reset. Those flip-flops drive the ports alone. They take no transfer while the synchronous copy is asserted, so they leave their reset values at the same edge as the logic behind them. Each has a twin on the synchronous copy with the same next state, and the enables, clock gates and the size-table request inside the block take the twin, so an assertion changes only the port outputs before the synchronous clear. In scan mode both copies follow the reset port.

The divider runs through both resets, so the register synchronizer sees edges whichever reset is released first.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_core_n``
     - capture, filter, peak finder, merge, rings (pointers), window, seam entries, close queue, event FIFO pointers, loss counters, core copies of the settings
     - 8 cycles of ``clk_core``
   * - ``rst_axil_n``
     - AXI4-Lite slave and register file
     - 8 cycles of ``clk_core`` (four of ``clk_axil``)

The SRAM contents, the size table among them, are never cleared. After the third ``clk_core`` edge that follows the fall of ``rst_core_n``, and until the core reset has ended, the AXI4-Lite slave raises no ready for a size-table access. An access whose ready rose by that edge completes after the core reset ends, as one accepted before the fall does. Register accesses are served during a core reset. A reset of the register domain alone changes the detection only from the next strobe.

Floorplan
---------

The block is a rectangle wider east-west, with the south-west third of each adjoining edge kept out for the chip's process monitor. The keep-out has a hard placement blockage and a routing obstruction on every layer, and the power grid stays out of it.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - East edge
     - the track SRAMs in two facing pairs, ring A below ring B, and the event FIFO pair below them at the south-east corner
   * - South edge, east of the keep-out
     - the size table, mirrored with its pins facing north
   * - West, above the keep-out
     - capture and the filter lanes, beside the sample pins
   * - Middle
     - peak finder, compaction and the ring merge, at the west mouths of the track channels
   * - North
     - the register file, under its pins

In each facing pair the lower macro is mirrored (``MX``, pins up) and the upper one unrotated (``R0``, pins down), around a channel that opens west: 120 um for the track pairs and 100 um for the FIFO pair. No macro is rotated. The macros have halos of 20 um, and the gaps between the pairs carry hard placement blockages, because cells placed there pull nets across macros that block Metal1 to Metal4.

The placer keeps the ring merge together by itself. On release 1.2's placement both window banks lie at their own channel mouths, bank 0 around x 1,645 um, y 1,091 um and bank 1 around x 1,362 um, y 1,605 um, while the match and reduction (x 760, y 939), the seam pools (y 450 to 730) and the new-record queue (x 413, y 1,571) lie west and south of them. ``flow/scripts/regions.tcl`` can hold the merge's units in regions during global placement only (``MERGE_REGIONS``), and ``TRACK_STACK`` stacks the ring A and ring B pairs with only their halos between them. Both are off, because the regions as sized there placed worse than the free placement (run ``placed-regions``).

Pins: ``smp_`` on the west edge in its upper two thirds, ``evt_`` on the east edge, ``s_axil_``, ``clk_core`` and ``axil_aclk`` on the north edge, ``rst_`` and ``scan_`` on the south edge. Signals route on Metal1 to Metal5.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Track SRAMs, 4 x 784.48 x 191.34 um
     - 600,410 um2
   * - FIFO SRAMs, 2 x 702.83 x 136.97 um
     - 192,533 um2
   * - Size table, 236.80 x 118.78 um
     - 28,127 um2
   * - All macros
     - 821,070 um2
   * - East column, 2 x 136.97 + 100 + 4 x 191.34 + 2 x 120 um
     - 1,379 um high
   * - Standard cells after synthesis (run ``placed-gaps``)
     - 1,280,034 um2
   * - Standard cells after placement and repair (run ``placed-gaps``)
     - 1,766,039 um2
   * - Standard cells after placement and repair at RTL freeze (run ``placed-dense-5``)
     - 1,849,151 um2

The hand-off sheet estimated about 32,000 placed cells. The frozen RTL at five taps synthesizes to about 93,000 logic cells, because the seam pools, the close queue and the registers that retime the ring merge were not in that estimate. The planned size is therefore 186,000 cells, twice that count, which leaves room for a synthesis script that maps for delay.

Utilization is standard-cell area (no fill or decap) plus macro area, over the core less the keep-out, and must be 46% at RTL freeze. The RTL was frozen with the RTL of commit ``6148b19``, whose placed standard-cell area was 1,849,151 um2 (run ``placed-dense-5``). With the macros that asks for 5,805,000 um2 of core less the keep-out, so the outline was fixed at freeze as follows (commit ``8dbd3d6``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 2,915 x 2,240 um
   * - Die, with a margin of 10 um
     - 2,935 x 2,260 um, 6,633,100 um2
   * - Keep-out
     - 977.8 x 756.0 um
   * - Core less the keep-out
     - 5,801,493 um2
   * - Utilization after placement in this outline
     - 46.2% (run ``routed-third``)

The earlier outlines were 2,990 by 2,300 um, sized for the first and larger ring merge, and 2,850 by 2,190 um (commit ``ee67d20``), which read 48.1% at the frozen RTL.

Power grid
~~~~~~~~~~

Metal1 follow-pins feed the rows, and vertical TopMetal1 stripes of 4 um at a pitch of 100.8 um are the block's supply pins, for the chip to strap from TopMetal2, which the block never uses. Horizontal Metal5 stripes cross the SRAMs' Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS) in a macro grid. Over the rows the grid has no Metal5 stripes: horizontal Metal5 above the horizontal Metal1 rails cut the rails off from TopMetal1 in the grid generator (PDN-0178), so the rails are joined to TopMetal1 directly. The static IR drop limit is 3% per rail. The drop is analysed with the block fed where the chip's TopMetal2 straps cross its TopMetal1 stripes. The straps are taken as horizontal at a pitch of 100.8 um, the stripes' own pitch, so the top must strap the block at least that densely. ``make power-sources`` writes these feed points from the final layout into ``signoff/ilion_sed.power.toml``.

Register cuts in the ring merge
-------------------------------

A register cut in the ring merge must keep the value of every port of ``sed_ring_merge`` in every cycle, so that the latency, the closes and every loss count stay as this document gives them and the testbench judges the cut unchanged. Each cut states the invariant that makes it exact, here, before it goes into the RTL. ``make compare-merge`` runs the merge of release 1.1 and the working merge side by side on the same random columns, with random tolerances, strobes (some during a drain), densities and stalls of the close queue, and compares every close and loss counter in every cycle. It then runs copies of the working merge with known faults and expects each to differ at every seed.

A cut is judged on its own register group, timed on its placement against the same group on the placement of the release RTL, with the repeaters that placement and repair added left out of the level count (``make setup-paths``), and on the whole design at global route. Note that a placement answers a small change of the netlist with a different spread of the merge. Moving two independent register blocks in the source, which changes no logic, moved the worst slack of global placement from -3.48 to -2.61 ns, and that of the repaired placement from -0.89 to -1.25 ns with the TNS from -505 to -631 ns (run ``repair-settings``). A cut therefore lands only when the whole design at global route is better than the release by more than that.

Copy match
~~~~~~~~~~

A bank that collects the copy of the first records written into the ring it reads next compares each write of the other bank with the ring index that it expects next. The compare is made on the other bank's write address before that address is registered, for each number of copies (none, one or two) that the bank takes in the same cycle and for the count's restart at the start of a drain, and only the results for the two indices expected after the edge are registered (``copy_hit_q``). They equal the compare of the registered address with the copy count after the edge in every cycle, because that count is always one of those cases, chosen by the same takes and the same role change. The registered write address of the other bank is then no longer needed. Before this cut, the address register sat beside the other bank's write port, and its compare, the take chain and the loads of the window entries and read-ahead slots lay on paths of up to 1,800 um.

Window loss stretches
~~~~~~~~~~~~~~~~~~~~~

A column judged for the window loss count is registered once more with its extend decision, and each stretch's drop is registered too. The stretch registers then hold the stretches of the cycle before, and the stretches that the count, the drops and the next extend decision read are the fold of the registered column into them, selected by those registers alone. That fold is the update that the stretch registers made before the cut, so the folded stretches equal the old registers in every cycle. The count compares each record with the registered bounds and with the registered column's bounds and folds the results in the same way. Before this cut, the count of a column and its 21-bit extend compare selected every stretch register, over 27 levels.

Timing repair by stage
----------------------

Every stage repairs setup with the margin of 0.3 ns that the next section derives, and never copies a gate, because a copied clock gate leaves its registers without a clock. The settings were compared on the placement and global route of the release RTL (run ``repair-settings``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup repair
     - Reason
   * - Placement
     - every failing endpoint for up to 20 passes (``PLACE_REPAIR_TNS``, ``PLACE_REPAIR_PASSES``), then the worst endpoint alone until it stops improving
     - The worst endpoint alone left 20% more TNS at placement (-628 against -505 ns, at the same worst slack of -0.89 ns) and 7% more at global route. The repair takes 1,511 s at 4 threads against 811 s at 8.
   * - Clock tree
     - the worst endpoint for up to 20 passes (``CTS_REPAIR_TNS`` 0), then hold at both corners
     - Every endpoint for 20 passes first read -1.458 against -1.600 ns at the stage, but took 1,607 against 820 s, and its effect at global route could not be read (next row).
   * - Global route
     - the worst endpoint for up to 20 passes (``GRT_REPAIR_TNS`` 0), then hold at both corners
     - With every endpoint repaired first, the stage crashed (signal 11 in ``remove_buffers`` on a routed net) when it took out 181 chained repair buffers.
   * - ECO
     - the worst endpoint for up to 20 passes, with sizing alone when setup misses by more than 0.5 ns, then hold
     - It works on extracted wires, and a larger miss is the RTL's to close.

Wire estimate and margins
-------------------------

Every stage before detailed routing times the block on estimated wires, with the values of ``flow/scripts/wire_rc.tcl`` in place of the platform's. They were fitted on run ``routed-third``, net by net, against the kit's extraction of its routed layout, so the netlist is the same on both sides and only the wire model differs.

.. list-table:: Estimate values at nominal
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Metal1 resistance
     - 0.69 ohm/um
     - extraction rules
   * - Metal2 to Metal5 resistance
     - 0.44 ohm/um
     - extraction rules
   * - Via1 to Via4
     - 20 ohm a cut
     - technology LEF
   * - Layer capacitance, Metal1 to Metal5
     - 0.093, 0.168, 0.191, 0.181, 0.192 fF/um
     - fit over 8.96 m of routed signal wire
   * - Signal wire at placement
     - 1.51 ohm/um, 0.193 fF/um of Steiner length
     - extracted totals over the estimate's Steiner length, resistance weighted by each net's capacitance
   * - Clock wire at placement
     - 1.39 ohm/um, 0.161 fF/um of Steiner length
     - as for signal wire
   * - Capacitance factor on all of the above
     - 1.06
     - slack on the failing paths

Each corner scales the capacitance as its extraction does, by ``RC_SCALE_SLOW`` (1.12) and ``RC_SCALE_FAST`` (0.88), so the estimate follows any change to those scales. The platform's values gave Metal5 half its extracted capacitance and the vias a tenth of their resistance, and its placement estimate read 20% less capacitance than was extracted.

The fit matches the total capacitance of all nets but not that of the failing paths. The last net of the worst path, for example, routes 39% longer than its Steiner tree and extracts at 0.25 fF/um, 58% of it coupling. With the fit alone, estimated setup slack was 0.34 ns better than extracted at placement and 0.24 ns better at global route. The factor of 1.06 brings both within 0.2 ns.

.. list-table:: Setup at the slow corner on the routed netlist of ``routed-third``
   :header-rows: 1

   * - Parasitics
     - WNS (ns)
     - TNS (ns)
   * - placement estimate, platform values
     - -1.138
     - -574
   * - placement estimate, project values
     - -1.939
     - -3,243
   * - global-route estimate, platform values
     - -1.694
     - -1,769
   * - global-route estimate, project values
     - -2.045
     - -2,549
   * - extracted, as signed off
     - -2.074
     - -2,995

The worst slack agrees, but a single endpoint can still be off by much more, because the estimate does not see one net's detour. Over the 100 worst extracted endpoints the placement estimate read 0.31 ns better than extraction on average, 0.43 ns at the 90th percentile, and the global-route estimate 0.27 and 0.65 ns. ``SETUP_SLACK_MARGIN`` is therefore 0.3 ns, the average error, so that repair does not stop at paths that extraction will show failing. Covering the 90th percentile would make repair work on every near-critical path for errors that most of them do not have. The same margin applies to the repairs after the clock tree, at global route and in the ECO. The ECO times on extracted wires, so there it only asks for slack that sign-off does not need.

Note that the values are averages over this run's mix of layers (signal wire 22% on Metal2, 39% on Metal3, 20% on Metal4 and 19% on Metal5). Fit them again when the layer use, the routing layers or the outline change much.

Test modes
----------

Scan is full, in eight chains balanced within one flip-flop and stitched by placement. In the ``shift`` mode ``scan_en`` and ``scan_mode`` are high, shift runs at 25 MHz (40 ns), every clock gate is open through its test enable, the divider gate is held open and ``clk_axil`` equals ``clk_core``. No flip-flop uses the falling edge, so no lockup latches are needed.
