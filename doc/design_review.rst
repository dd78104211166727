Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete cases through it. A second review of the plan found six more cases (R-1 to R-6). A third review, of the ring merge's registered update and of closed records that wait for the close queue, found the cases R-7 to R-12. R-7 is fixed in the RTL, and R-8 to R-12 are settled by the specification as the rows say. R-8 to R-11 are run by the bench. R-13 was found after release 1.2 with random settings and columns and in a directed case, and is fixed in the RTL. A fourth review, of the plan for closing setup after release 1.1, found the cases SC-1 to SC-5, and a fifth, of the plan after release 1.2, the cases SC-6 to SC-9. Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. The status names the run and the commit where the check was seen to pass, or says that it is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - With a tolerance of one column and two records per column at both ends of a revolution, the ring just written still takes late writes at the strobe and a read needs two cycles, so the first columns of the next revolution meet an empty window and each defect there splits into two events.
     - high
     - The window has a second bank that collects the first eight records written into the current ring. The banks swap at the strobe, and reads have priority over late writes.
     - bench run ``test=dr1``
     - passes at ``b73eb63``
   * - DR-2
     - A full ring of 1,024 records closes in one revolution. Retirement closes two per cycle and the stream takes one, so a 256-word FIFO loses about 250 events. Each AXI access to the size table at one close per column loses one more.
     - high
     - Closes go to a close queue that takes two per cycle. What the queue cannot take is carried into the current ring as closed records and leaves one revolution later. A table access delays the lookup by one cycle and loses nothing.
     - bench run ``test=dr2``
     - passes at ``b73eb63``
   * - DR-3
     - A record in lane 7 is extended by a peak in lane 2, and a peak of the same defect in lane 4 one column later no longer matches, because the record now holds lane 2. One defect gives two events.
     - high
     - A window entry matches on the lane it was loaded with and writes the latest lane back.
     - bench run ``test=dr3``
     - passes at ``b73eb63``
   * - DR-4
     - At two records per column a tolerance of two columns spans ten records, more than the window holds, so slots miss their records.
     - medium
     - Records in lanes 0 to 2 bypass the window, read-ahead registers refill it, and the specification states the largest tolerance covered. A record that a column has in reach while it waits outside the window is counted in ``WINDOW_LOST``.
     - bench run ``test=dr4``
     - passes at ``b73eb63``
   * - DR-5
     - A particle on the index peaks in the last column of one revolution and the first column of the next, and a plan that never matches across the strobe reports two events.
     - medium
     - Angles are compared modulo one revolution, and records within the tolerance of the index are held in seam entries for the whole revolution.
     - bench run ``test=dr3``
     - passes at ``b73eb63``
   * - DR-6
     - A front end that advances only on valid columns has a latency that grows with gaps in ``smp_valid`` and exceeds 13 cycles.
     - high
     - The front end advances every cycle, and a cycle without ``smp_valid`` is a blank column. The latency is 8 + k cycles.
     - latency check, bench run ``test=dr6``
     - both pass at ``b73eb63`` (10 cycles at 5 taps)
   * - DR-7
     - Both resets clear the divider and stop ``clk_axil``, so when ``rst_axil_n`` is released alone its synchronizer never sees an edge and the register slave stays in reset.
     - high
     - The divider has no reset and divides through both resets, so the register synchronizer always sees edges and the first register cycle after a reset lasts two core periods.
     - bench run ``test=resets``
     - passes at ``9c71998``
   * - DR-8
     - A reset asserted alone just before a sampling edge of the other domain gives a settings copy or an SRAM write with a mix of old and reset bits.
     - medium
     - Flip-flops that the other domain samples, and flip-flops that drive SRAM inputs, take a reset copy that asserts and releases on clock edges. Only the port handshake flip-flops assert at once.
     - bench run ``test=dr8``
     - passes at ``b73eb63``
   * - DR-9
     - An early strobe leaves a ring draining, and a second strobe swaps the roles back, so one revolution is closed twice and the next never.
     - medium
     - A strobe that arrives during the drain of the previous one is ignored and counted. The specification gives the spacing at which strobes are always accepted.
     - bench run ``test=dr9``
     - passes at ``b73eb63``
   * - DR-10
     - Utilization taken over the core less the keep-out and macros gave a logic region at 74 to 78 percent after the clock tree, which fails to route on Metal1 to Metal4.
     - high
     - Utilization is standard-cell plus macro area over the core less the keep-out, which gives a core of about 2,240 by 1,720 um. The floorplan document states each region's density.
     - floorplan check, global route with zero overflow
     - the floorplan check passes after global placement of ``4fa746c`` (48.1%); global route reaches zero overflow in run ``cts-held``; the outline is not yet frozen (open)
   * - DR-11
     - IHP has no full-adder cell, so the filter and the SRAM wrappers are larger than first estimated, and the design is about 40,000 cells at 7 taps.
     - medium
     - The estimate was corrected, and the first synthesis counts the cells by unit and sets ``TAPS``.
     - first synthesis run record
     - the first synthesis counted 117,092 cells, 85,325 in the ring merge, so ``TAPS`` was set to 5; the merge is still far over its estimate (open)
   * - R-1
     - With 512 columns per revolution and peaks in lanes 1, 3, 5 and 7 on every even column, the previous ring needs 1,272 bank cycles for window reads and close read-back, but a revolution has 1,024.
     - high
     - Closing records are sent to the close queue when they retire or, for records that cannot match, as they are read. Nothing is read back. Only what the queue cannot take is carried forward in the rings.
     - bench run ``test=workload``
     - passes at ``b73eb63``, 1000 columns per 1,000 cycles
   * - R-2
     - A record near angle zero that is held open until the end of the revolution blocks the window head, or is written to the ring out of angle order and missed from the next window.
     - high
     - Seam records never enter the rings or the window. They stay in their own entries, matched beside the window, and move to the next revolution's entries at the strobe.
     - bench run ``test=dr3``
     - passes at ``b73eb63``
   * - R-3
     - Two equal saturated peaks on a diagonal (lane 3 in column 10, lane 2 in column 11) both lose under "ties to the lower lane and earlier column", and a bright defect is missed.
     - high
     - One total order decides ties: the earlier column wins, and within a column the lower lane.
     - bench run ``test=frontend``
     - passes at ``b73eb63``
   * - R-4
     - A reset that asserts asynchronously reaches flip-flops that reset on a clock edge at different times, so an SRAM write captures its enable and some address bits in different states.
     - high
     - The synchronous reset copy asserts and releases through three flip-flops of its clock, and the asynchronous copy through two of its own, so the asynchronous copy never leaves reset after the synchronous one. The asynchronous copy resets only the port handshake flip-flops, which drive the ports alone, and their twins on the synchronous copy feed the logic behind them.
     - bench run ``test=dr8``, own check ``reset_copies``
     - both pass at ``9c71998``
   * - R-5
     - The register slave accepts a size-table write while the core that performs it is in reset, and either answers OKAY without writing or hangs.
     - high
     - The slave holds its ready outputs low for size-table accesses while the core is in reset. An access already accepted stays pending and completes after the reset.
     - bench run ``test=resets``
     - passes at ``b73eb63``
   * - R-6
     - A one-column gap between two equal samples on one lane makes the blank column the largest filter output. Forcing it to zero gives two candidates, and letting it block gives none.
     - medium
     - A blank column competes as a normal column and carries the angle of the last valid column, so the spot gives one candidate.
     - bench run ``test=dr6``
     - passes at ``b73eb63``
   * - R-7
     - A revolution stopped after 10 to 100 columns, with the stream stalled during the drain, counts 1 to 40 in ``WINDOW_LOST`` (4 at 30 columns) although no stretch of twice the tolerance holds more than two records. The drain still reads the ring that the new revolution writes, the writes wait behind the reads, and retirement backs up into the retired queue.
     - high
     - The drain read its ring on both banks in every cycle, so the running revolution's retirements into that ring never got a write. The drain now holds its reads while four or more of the running revolution's retired records wait, unless their write waits for the drain's read position, and the running revolution carries its closes while the drain and the seam entries hold both close places. The Window and Closing and events sections say so.
     - bench run ``test=dr6``, which now stops the revolution after 30 columns (also passes at 10)
     - failed at ``31984cd``; passes at ``09c01c2``
   * - R-8
     - In the same stopped revolution, 1.5 new records per column after a previous revolution of 256 dense columns that all close loses candidates: ``CANDIDATE_LOST`` is 5 at 60 columns and 28 at 100, with the same number of one-track events missing.
     - high
     - none needed in the block. The stopped revolution closes about two records per column and the event path takes one, so the rest is carried. Carried and new records then need 2.5 ring writes per column against two, and the new-record queue fills. Closing and events now states this limit, which the case exceeds.
     - bench run ``test=dr6``, whose stopped drain at 80 columns, in both window banks, reads ``CANDIDATE_LOST``, which must be above zero and equal the number of candidates whose one-track events are missing. Every other event must be as the model gives it with those candidates dropped. The stopped drain at 60 columns must lose nothing.
     - passes at ``8b819bb`` (5 candidates in each bank at 80 columns, none at 60). Until then the step stopped at 60 columns, where the RTL of ``6148b19`` to ``f2c9dd7`` dropped 5 in each bank
   * - R-9
     - With the close queue full and the buffer of four taken, closed records in lanes 0 to 2 take window entries and hold them until their angle plus the tolerance passes, so a lane 5 record falls due with all eight entries held and a defect splits into two events.
     - medium
     - The window promise now counts the closed and low-lane records that the full buffer cannot take among the six records a stretch of ``2T`` may hold.
     - bench run ``test=dr4``, whose step with the stream stopped fills the buffer and the window with low-lane and lane 5 and 7 records and expects ``WINDOW_LOST`` to be exactly 1 and the events of the model. Lanes 3 to 7 alone hold five records in that stretch.
     - passes on the RTL of ``6148b19``
   * - R-10
     - With the stream stopped, four closed seam records of one end wait for the queue beside four previous seam records, so the next revolution's first seam record at that end is lost, against "at least four are always free". Whether the drain waits for such records is not stated.
     - medium
     - The Seams section now says that a closed seam record keeps its entry until the queue takes it, that fewer than four entries can then be free, and that the drain does not wait for such records.
     - bench run ``test=dr3``, whose step with the stream stopped expects ``SEAM_LOST`` to be exactly 8 over four revolutions and the events of the model
     - passes on the RTL of ``6148b19``
   * - R-11
     - At two records per column the next revolution's window reads both banks of the new previous ring every cycle, so under "reads have priority over writes" the drain's late writes into that ring get no cycle and the 48-cycle bound cannot hold. The RTL yields reads to writes above a fill level, which the specification does not state.
     - medium
     - The Window section now states the yield of the running revolution's reads at a read-ahead level of three.
     - bench run ``test=dr1``, whose step at two records per column follows full revolutions with one of 64 columns and expects the next strobe to be accepted (``STROBE_IGNORED`` 0), no loss and the events of the model. The stream keeps running, because with it stopped the carried closes exceed the ring's two writes per column (R-8). A second step follows three full revolutions of three records on every other column with an empty revolution of 64 columns that starts four columns into the ring and advances 3,600 counts a column (1.99 records a column). Its head retires two records in every cycle from the strobe, so the ring is read on both banks in every cycle while the drain writes into it, and the step expects the same.
     - passes on the RTL of ``fd95532`` (bench run ``dr1``). A copy of that RTL whose running reads never give way passes the first step and fails the second with ``STROBE_IGNORED`` 1.
   * - R-12
     - A buffered closed record closes as soon as the queue has room, ahead of window records earlier in ring order (an unmatched lane 5 record at angle 100 closes after a lane 1 record at 101), against "ring order within a revolution" in Closing and events.
     - low
     - Closing and events now says that a buffered record can close ahead of window records of smaller angle. The order of events was already stated as free for the user.
     - no test; the order is free
     - specification changed
   * - R-13
     - A revolution ends with most of 321 previous records due at once (a jump of angle from 600000 to 990000), so the drain at the next strobe runs for about 160 cycles, and the finished revolution's new record at 990000 waits in the new-record queue for it. The running revolution's new records queue behind that record, so its bank writes records of larger angle ahead of its own record at 4000, and the next revolution misses the match at 4000. Twenty new records in that revolution fill the 16 entries, 5 are dropped, and the next revolution counts 15 in ``WINDOW_LOST`` with no candidate. In a third case the revolution after the jump ends with sixteen new records waiting behind the previous records that fell due, so they fill the queue through the drain, and the next revolution's only candidate, four cycles after the strobe, is dropped (``CANDIDATE_LOST`` 1), which splits its cluster into two events.
     - high
     - Each bank takes its own records from the start of its own run in the shared queue, and the finished revolution's waiting run moves up over the entries that the running bank frees. A new record that the column has passed by the tolerance is written ahead of previous records that can only close, and the drain writes the finished revolution's waiting records ahead of the previous records that it never read into the window, so the waiting run leaves as soon as the window and held records ahead of it have retired, however long the drain runs. Where the waiting records of both revolutions together overfill the 16 entries, the running revolution's candidates are still dropped and counted. The New records section states both rules.
     - bench run ``test=dr6``, steps "ring order after a long drain" and "new records during a long drain", and "records waiting through a long drain", in which five of the finished revolution's records wait while the running revolution takes nineteen, so that the waiting run moves by one and by two entries over every entry, and "new record behind a long drain of waiting records" for the third case
     - the first two steps fail on the RTL of ``233cdfd`` (two events at 4000, ``CANDIDATE_LOST`` 5, ``WINDOW_LOST`` 1 and 15) and pass at ``888c027``. The third fails at ``f2c9dd7`` and at ``0c89842`` (``CANDIDATE_LOST`` 1, an event at 4000 of count 1) and passes at ``8b819bb``
   * - SC-1
     - The floorplan check holds utilization to 46% plus or minus 3 points, and CI's legalized global placement of release 1.1 reads 47.2%, which leaves about 104,000 um2 of cells. The deferred update alone added 70,774 um2 at placement and read 49.4% (run ``placed-forward-cut``), so nothing was left for a second cut.
     - high
     - The cuts share a budget of about 100,000 um2 of placed cells over the release placement, so that the check stays at or below 49.0%. The outline and the window stay. Each cut's area is recorded against the budget, and a cut that takes too much is re-formed before the next one lands. Area recovered elsewhere in the netlist counts.
     - the floorplan check in CI on every landing, and the area column of each cut's run record
     - the deferred update takes 70,717 um2 and reads 48.4% at CI's legalized global placement (run ``placed-deferred-update``), against 47.2% for the release. The cut is not in the RTL, so the whole budget is still open
   * - SC-2
     - Both window banks take the same registered reduction (``apply_peak``, ``apply_sum``, ``apply_lane``, 296 bits), and the match reads a multiplexer over both banks' entries. With bank 0 at ring A's channel mouth and bank 1 at ring B's, 790 um apart, the path from bank 1's write count through bank 0's read decision back to bank 1's walk and ring A's port registers crosses the gap three times, about 2,370 um. One placement region per bank does not fit the RTL.
     - high
     - Both banks, the reduction and the match are placed as one merge region across both channel mouths, and a path that crosses between the mouths is cut in the RTL.
     - the placed layout picture and the distance column of the path groups in each run record
     - no region is set per bank, and the placer keeps both banks, the reduction and the match in one merge. That merge spreads over most of the core, and paths still cross between the mouths, up to 2,103 um from the new-record queue into the banks' write counts (run ``release-groups``). One core region for both banks, the match and the reduction, with regions of their own for the seam pools and the queue, placed worse (run ``placed-regions``, -2.771 ns against -0.782 ns) and is off. Open
   * - SC-3
     - An entry (lane 5, count 1, peak 100, sum 100) is extended by a lane 1 candidate of 200 at its retiring edge and by a lane 2 candidate of 70 one cycle later. The specification gives lane 2, count 2, peak 200 and sum 370, and a close when the record is written. Keeping only the last update's peak and sum gives lane 5, count 1, peak 100 and sum 170, and the record stays in the ring.
     - medium
     - The retired record takes the lane and count at once, only the peak and sum are kept apart, and a late update first adds the kept one and is then kept in its place. The form is kept as a patch beside the run record of ``placed-forward-cut``.
     - the locked bench, and ``make compare-merge``, which runs the released and the retimed merge side by side on random columns and compares every close and loss counter in every cycle, and which fails with the late add left out
     - the form passes the bench and ``make compare-merge``, which differs at every seed with the late add left out (run ``placed-deferred-update``). It stays out of the RTL, because the whole design at global route reads -2.812 ns against -2.032 ns
   * - SC-4
     - The retired records, at about 2.61 ns against a latest register of 2.702 ns, are delayed by 0.4 ns to 3.01 ns. The skew stage's floor becomes 2.56 ns and pads every register below it, so the mean passes 2.5 ns, the SRAM lead reaches 0.85 ns and the early entries lose most of the 0.4 ns.
     - medium
     - The spread, the mean insertion delay and the SRAM lead are measured over the registers outside the named skew groups, in the skew stage and in the clock tree check, and each group's delay is checked against its stated value.
     - the clock tree check, with a bad case of a named group off its stated delay
     - open: no register group is skewed on purpose, so the stage and the check still measure every register. In run ``routed-eighth`` the tree itself left the bank 1 retired records, its close stage and a ring port's write data 0.24 to 0.33 ns after the ungated registers' mean, and the skew stage's floor then raised the mean to 2.562 ns, the case's outcome without a named group (``runs/routed_eighth.rst``). The tree stage of ``479321a`` balances the gated branches to the ungated registers, and run ``routed-ninth`` meets the mean (2.437 ns), the spread and every SRAM lead. The bank 1 retired records then arrive 0.06 ns before the ungated mean and 0.5 ns before the entries that feed them, so a named group for them is the next use of this case
   * - SC-5
     - The deferred update's placement, repaired at the worst endpoint alone, stopped after 131 iterations at -1.970 ns and left a fanout on ``sg13g2_buf_1`` chains with 0.94 ns edges. A 24-level path that the cut does not touch went from +0.972 to -1.891 ns, and the placement read -1.957 ns against -0.887 ns.
     - medium
     - The repair settings are settled on the release RTL's placement first. Each cut is judged on its own group's register pairs against that baseline, with repair buffers left out of the level count, and the whole design at global route.
     - the run record of the repair settings, and each cut's record with its group timed against the baseline
     - settled in run ``repair-settings``: placement repair over every failing endpoint first, then the worst one alone. The deferred update read the same with either setting, and a reordered netlist of equal logic moved the repaired placement by 0.36 ns, which is now the spread that a cut is judged against
   * - SC-6
     - Ring e's port takes bank e's read request and bank 1-e's write request in the same cycle, so bank 1's write count, bank 0's read issue, bank 1's write walk and its write count are one cycle. With a region per bank at its own mouth, 543 um apart, that loop is at least 1,086 um, and 1,629 um to ring A's port registers.
     - high
     - Both banks, the match and the reduction stay one core region across both mouths. Only the queue and the seam pools get regions of their own, and a region per bank needs the other bank's read request, write count and read pointer registered first.
     - the distance column of the bank-to-bank groups in each placement's run record, and the coloured placement picture
     - ``flow/scripts/regions.tcl`` makes one core region for both banks, the match, the reduction, the close path and the port registers. Run ``placed-regions-2`` read -2.771 ns against -0.782 ns for release 1.2's placement, and its bank groups grew to 1,166 um inside the tall core region, so the regions are off (``runs/placed_regions.rst``). Open
   * - SC-7
     - The detailed placer refuses a cell outside a region on a site that the region owns, and the resizer places new buffers outside every region. Kept through repair, a bank region would push each of its paths' repeaters out of the bank.
     - high
     - The regions steer global placement only and are removed right after it, as the channel density limits are.
     - the placement run record, with a check in the run that no region is left in the placed database
     - ``merge_regions::drop`` removes every region and group after global placement and fails the stage if any cell is still in one. Runs ``placed-regions-1`` and ``-2`` print ``after global placement 0 regions, 0 groups, 0 cells in a region or group``. For the same reason timing-driven placement keeps its buffers virtual with regions, since kept ones would join no region
   * - SC-8
     - ``copy_address`` no longer exists, ``reader_active_q`` is one register per bank with every load in its bank, ``held_select_q`` drives only its own bank's select, and read literally the rule would copy ``write_count_q``, whose next state is the whole write walk.
     - medium
     - Copies are chosen on the placed netlist by the spread of a register's own loads. The reduction and the queue's head record qualify, and groups whose distance lies inside the logic cone go to the cut list.
     - the run record of the duplication, with each copied register's load spread before and after and its group's distance and slack
     - on release 1.2's placement the loads of each ``apply_peak``, ``apply_sum`` and ``apply_lane`` bit for the window entries spread 405 to 531 um (median) and those of the head record 1,027 um. Per-bank copies of both went into the RTL (``d16c52d``), and those of the reduction were taken out again (``08553ff``) for the area of the new-record repairs. At detailed placement with the stacked column their own groups fall from 224 failing endpoints and -83 ns to 194 and -56 ns, and the whole design reads -1.084 ns against -0.997 ns without them, within a placement's spread (runs ``placed-stacked`` and ``placed-stacked-only``). The held select into the queue now leads, at 1,200 to 2,000 um, and goes to the cut list
   * - SC-9
     - The placement estimate has ideal clocks and read 0.27 to 0.49 ns better than sign-off in the last routed runs, so a placement at +0.30 ns can end at -0.12 to -0.19 ns after about 3.4 hours of tree and routing.
     - medium
     - Routing starts when the placement estimate meets setup with the 0.3 ns margin, global route has zero overflow, and the global-route estimate with propagated clocks is no worse than -0.4 ns.
     - the stage table of each routed run's record, with the placement and global-route figures beside the signed-off one
     - no run has reached the gate. Run ``routed-tenth`` was routed with it unmet, because the three RTL repairs needed a layout: -0.95 ns placed, -1.831 ns at global route and -1.192 ns signed off. Open
