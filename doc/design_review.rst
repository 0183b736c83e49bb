Yenisei-PTB design review
=========================

The plan of Yenisei-PTB was reviewed against its requirements before any design
work. Concrete cases were worked through it step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
with a failing case were kept. Findings 1 to 11 came from that review,
findings 12 to 15 and 20 from a later reading of the plan, findings 16
to 19 from the two Murphi models (their counterexamples, see the models'
guide), and findings 21 to 23 from the first layouts, whose changes were
reviewed the same way. The fix of every finding up to 23 is
now part of the specification (Yenisei-PTB plan and Yenisei-PTB interface).
Findings 24 to 27 come from the same kind of review of the planned entry
banks (Tracker entry banks). The pickers, the allocation searches and part
of the broadcasts are built, and each row names the checks that now cover
it and those still to be run.

A finding is serious when its case gives a wrong result, a deadlock, a lost
message or a missed target, and minor when it only forces rework of the
floorplan, and moderate when its case breaks a stated rule or a planned check but
loses no data and leaves no request waiting for long. The last column names the check that fails without the fix: a
testbench run (``+test=NAME``), a model check, or a flow run. Whether a check
passes is recorded in ``runs/``, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A host MemRd and a fabric ReadShared allocate in the same cycle. In
       the first plan each record went into both record macros, which have
       one write port each. A record is lost or a port stalls, and the workload's 1.5
       allocations per cycle cannot be sustained.
     - serious
     - Each lookup port writes only its own side's record macro, and each
       macro is read only by the direction that answers for its entries. A
       waiting request is re-issued from its own record.
     - ``review`` (one allocation each way per cycle), ``workload`` (rates of
       0.98 per cycle)
   * - 2
     - MemRd A to line X is the tail (entry 5). MemRd B to X does not wait,
       because reads then waited only behind writes, and takes the tail
       (entry 6).
       B completes first, so entry 6 frees while A is live with its tail
       clear. MemWr C to X finds no tail and either waits forever or passes A.
     - serious
     - Every request, reads included, waits until the youngest older request
       of its class and tag has completed, unless it merges. Requests of one
       tag complete in order.
     - ``review`` (tail loss), ``model/ptb_pipeline.m``
   * - 3
     - (a) W1 to X is issued, W2 to X waits in the window, R3 to X waits
       behind W2, and then a masked W4 merges into W2. R3 reads W4's younger
       bytes. (b) W2 (full line) and W4 (masked) both have DBIDResp, W4's beat
       arrives first, and W2's beat overwrites every byte.
     - serious
     - A write leaves the window when any younger request of its tag
       allocates. Only one merge is in flight. A merging write gets DBIDResp
       only after the target's beat and every earlier merged beat are written,
       and the target goes to the host only after every merged beat is in.
     - ``ledger`` (bytes and providers), ``review`` (write-combining order)
   * - 4
     - A 128-byte ReadShared takes entries 20 and 85. The requester sees one
       ID and returns one CompAck, so one entry never frees, and about a
       hundred such reads exhaust the tracker. A 128-byte write's one DBIDResp
       names one entry, so both beats land in one line.
     - serious
     - A fixed pair of entries (2k and 2k+1) under one ID. DataID selects the
       line, and the one CompAck or the write's Comp frees both.
     - ``pairs``, ``review`` (128-byte IDs), ``full``
   * - 5
     - A fabric ReadUnique of A holds entry 20. The host sends GO-E and then
       SnpInv A, and the H2D data arrives ten cycles later. The snoop was held
       only between CompData and CompAck, so it reaches the RN first. The RN
       answers SnpResp_I, and after CompData both the host and the RN hold A
       as owned.
     - serious
     - A host snoop to a line with a fabric read is held from that read's GO
       until its CompAck. It waits only on responses.
     - ``review`` (snoop between GO and CompAck), ``model/ptb_messages.m``
       (ownership)
   * - 6
     - ``chi_tx_req`` holds 16 credits with 10 messages in the fabric's buffer
       when ``core_rst_n`` falls. The counter reloads to 16 and the fabric
       returns 10 more, so the bridge overruns the fabric. Entry 5 sends TxnID
       {0, 5} again after the reset, and a delayed CompData of the old read
       completes the new one.
     - serious
     - A link activation pair on each side. After a core reset every port
       stays closed and no credit is returned until the partner acknowledges
       that it has dropped its messages in flight and the bridge's credits.
       The full credit count is then granted once.
     - ``reset_core``, ``backpressure`` (credit accounting)
   * - 7
     - After an AHB write the request toggle stands at 1. ``core_rst_n``
       pulses alone, the core's last-seen toggle resets to 0, and after the
       reset the core performs the old write again. In a second case an access
       toggles in the cycle in which the core reset starts, is answered with
       ERROR, and is still performed after the reset.
     - serious
     - The core copies the synchronized request toggle into its last-seen
       toggle in every cycle, and performs an access only while both domains
       are out of reset. A cfg reset clears the request toggle. The AHB side
       waits up to four cfg_clk cycles for a core reset to end, then answers
       ERROR without toggling. (Loading each side from the other in reset, as
       first planned, replayed an access when the two resets overlapped in
       the unit test of ptb_cfg.)
     - ``reset_core``, ``reset_cfg``, ``reset_both`` (a core reset in each
       cycle of a crossing)
   * - 8
     - A DBIDResp brings the home's DBID and node ID while ``chi_tx_dat`` is
       not ready, and a GO_WritePull brings the host's UQID while
       ``host_tx_dat`` is held. The 64-bit record is full, so the ID has
       nowhere to wait.
     - serious
     - A returned-ID field in flops in each entry holds the ID until its
       message leaves.
     - ``backpressure``, ``review`` (returned IDs under backpressure)
   * - 9
     - 100 mW over the 135 x 190 um core is 3.9 W/mm2, or 143 mA per rail at
       0.7 V (estimate). A mesh up to M9 fed at one point per bump 50 um apart
       reads 2.7% at 1.6 W/mm2, which scales to about 6.6% here, and to 3.2%
       with each feed spread under a pad. The lane macros draw about
       14 W/mm2 over their own area (estimate).
     - serious
     - A full M7 mesh, wide M8 and M9 straps, fine M5 straps over the macros,
       feeds at the assumed 40 um bump array spread under 16 um pads, and an
       early drop estimate on the first placed database.
     - flow runs: the early drop estimate on the placed database, and the
       sign-off drop check at 2% (``make signoff``)
   * - 10
     - A CompData beat written into line i at the edge that ends R1 must be
       read from line i at that same edge to leave in cycle 4. A macro that
       reads before it writes returns the previous owner's line. Reading one
       edge later meets the limit of five cycles with no margin.
     - serious
     - A bypass register in each lane holds the beat just written, and the
       read mux takes it when the indices match. The macro's simulation model
       returns unknown data for a same-edge read.
     - ``latency`` (read-data latency of 5 or less), ``review`` (same-edge
       buffer read)
   * - 11
     - With a 144 um data band the control band is 45.6 x 135 um. After its
       three macros it holds about 2,660 um2 of cells at 50%, and the
       tracker's flops and two-port compare alone take 64% of that. About 430
       east header pins need 62 um at three M4 tracks.
     - minor
     - Band heights derived from unit areas. Only the CAM and the entry state
       on the center line, the three control macros off it, the header
       queues, maps and window at the top of the data band, and header pins
       on M4 and M6.
     - flow runs: global placement in CI (``make synth place``) and the
       floorplan check (``make check-floorplan``)
   * - 12
     - A fabric WriteBackFull has had its DBIDResp, and its dirty line sits in
       the line buffer waiting for GO_WritePull. The host snoops the line. The
       snoop goes to the fabric, whose RN has already given its copy away and
       answers invalid, and the host gives old memory to another reader.
     - serious
     - The snoop waits for the copy-back's beat, and the bridge answers
       RspIFwdM from the buffer after comparing full line addresses. No snoop
       goes to the fabric. The later pull data is sent with the bogus bit set.
     - ``review`` (snoop against a copy-back in the buffer),
       ``model/ptb_messages.m``
   * - 13
     - A host MemRd (device memory) and a fabric ReadShared (host memory)
       have equal partial tags, and the fabric request waits for the host
       read. If the device's home cannot finish the host read until the host
       answers a request that waits behind the fabric one, neither direction
       moves. The match itself is always false.
     - serious
     - HREQ and FREQ keep separate chains and tail flags. A request waits
       only for older requests of its own class.
     - ``review`` (HREQ and FREQ with equal partial tags),
       ``model/ptb_pipeline.m``, ``model/test_ptb_model.py``
   * - 14
     - A core reset restarts every generation at 0. A late CompData for a read
       from before the reset carries ID {0, 5} and completes the new
       transaction at entry 5, which has the same index and generation.
     - serious
     - The partner raises its link activation acknowledge only when every
       transaction that the bridge started before the reset has finished or
       been cancelled at its home, with its responses discarded.
     - ``reset_core``, ``review`` (late response after a core reset)
   * - 15
     - FREQ's reservation was a count of entries. When host reads hold one
       entry of every free aligned pair, the reserved FREQ entries contain no
       pair, and a 128-byte fabric request stalls and can starve.
     - serious
     - FREQ reserves fixed aligned pairs (entries 0 to 2P-1) that no other
       class may allocate. ``RESERVE`` enforces at least one pair.
     - ``full``, ``review`` (aligned pair reservation),
       ``model/test_ptb_model.py``
   * - 16
     - The RN holds a host line dirty and sends WriteBackFull. A host SnpData
       goes to the RN, then the copy-back's DBIDResp. The RN takes the
       DBIDResp first, copies back and answers the snoop invalid, so the host
       gets RspIHitI and reads old memory.
     - serious
     - A copy-back's DBIDResp is held while a snoop of its partial tag is
       held, queued for the fabric or at it, and a snoop that meets a
       copy-back without DBIDResp later restarts the hold.
     - ``review`` (copy-back DBIDResp held while a snoop of its line is at
       the fabric, waits for chi_tx_snp, or is held behind a fabric read),
       ``model/ptb_messages.m``, ``model/test_ptb_model.py``
   * - 17
     - A snoop takes the dirty line before DBIDResp, so the copy-back's beat
       comes with resp I. A second snoop is answered RspIFwdM with that bogus
       line, over newer host memory.
     - serious
     - A snoop that meets a copy-back whose beat came with resp I is answered
       RspIHitI without data.
     - ``review`` (snoop of a copy-back whose beat came with resp I),
       ``model/ptb_messages.m``, ``model/test_ptb_model.py``
   * - 18
     - The buffered line answers one snoop with RspIFwdM. The host writes the
       line and writes it back, snoops again before GO_WritePull, and gets
       the old buffered line a second time.
     - serious
     - After one RspIFwdM from a copy-back's line, later snoops of it are
       answered RspIHitI without data. Snoops that wait for copy-back beats
       are checked in arrival order, so the first of them gets the line.
     - ``review`` (three snoops wait for one copy-back beat, and one more
       follows it), ``model/ptb_messages.m``, ``model/test_ptb_model.py``
   * - 19
     - W1 (masked write of line L) waits and W2 (masked, L) follows. In the
       cycle in which W1 goes to the host, W2 still sees W1 open in L2 and
       merges, so W1's line is pulled without W2's beat.
     - serious
     - A write chosen to be sent to the host in the merge-check cycle counts
       as closed. The RTL's pipeline gives this by construction.
     - ``model/ptb_pipeline.m``, ``model/test_ptb_model.py``
   * - 20
     - After a core reset alone, the links open as soon as the partners
       acknowledge, within tens of nanoseconds. The opcode tables and the
       credit registers have returned to their reset values, so a table that
       software had loaded translates with its defaults until it is loaded
       again (64 entries take at least 256 ns over AHB), and a programmed
       outbound credit count never reaches its counter.
     - serious
     - A core reset clears ``ENABLE`` in ``LINK_CONTROL``, and neither link
       activation request rises until software sets it. Software reloads the
       tables and the credit registers first, and each outbound credit
       counter loads its register when the partner acknowledges. A write of
       0 has no effect, so open links stay open until the next core reset.
     - ``review``, case ``review_link_enable`` (a core reset alone with a
       loaded table and credit registers: the links stay closed until
       ``ENABLE`` is set, then the reloaded entry and credit counts apply)
   * - 21
     - The eight lane macros stand in two back-to-back columns of four on the
       center line, 134 um tall. They obstruct M1 to M4, so across the lane
       column only M6 carries west-east wires: the global-route probe finds
       about 10 horizontal tracks a gcell there against 21 elsewhere, and
       177,894 of overflow gathered at the top of the columns.
     - serious
     - The lanes stand in one row above the south strip, 0 to 3 facing west
       and 4 to 7 facing east, with a channel of 8.64 um on each pin side and
       one on the center line. The data pins keep their four bands. The
       channels come out 8.49 or 8.92 um wide, because each lane is snapped
       to the 0.432 um grid on its own, and both widths hold a lane's 210
       pins.
     - flow runs: ``make route-probe`` on the placed database (run
       place_lane_row, 129,601 against 177,894), and ``make
       check-floorplan``, which holds each lane at its planned origin
   * - 22
     - In shift mode both clock ports carry the tester's clock. The cfg_clk
       tree arrives at a mean of 82 ps and core_clk at 310 ps, so a cfg_clk
       register launches about 230 ps before the core_clk register that
       captures it: hold at SS fails by 244 ps on the crossing, by 180 ps on
       ``ahb_hrdata`` against the tester, and removal at the reset
       synchronizers by 45 ps.
     - serious
     - A line of buffers behind the cfg_clk port delays its tree to the
       core_clk mean, and the flow SDC times both resets from their clock's
       mean arrival for hold, so the repair meets the removal checks.
     - ``signoff run`` (slack, shift mode, SS and FF) on the next full run;
       run shift_balance read shift-mode hold on the repaired database
       (+20.6 ps)
   * - 23
     - With the lanes in one row, the global-route probe still leaves
       129,601 of overflow in the middle of the die. Each picker holds its
       pick as a 128-bit one-hot grant that reaches its entries and every
       field it reads, and the data queues carry each beat's entry as a
       one-hot select, so 96 wires meet at each picker and reading stage.
     - serious
     - Picks and beat selects are held as 7-bit indices, and fields are
       read through index muxes. Each entry keeps five one-hot kind flags
       for its want, expect and free terms. The ``+trace`` logs of all
       twelve bench runs are unchanged by each step.
     - flow run: ``make route-probe`` on the placed database (run
       place_indices, 41,573 against 129,601); bench runs ``backpressure``
       (host issue picker under load) and all others by trace comparison
   * - 24
     - ``host_tx_req`` has no credit, and bank 0 holds write A (entry 4) for
       the host issue picker and is chosen. Fabric write W to line X
       (entry 30) gets its beat, and bank 1 loads it. The first draft closed a
       window slot only when its write was chosen to be sent, so W stays
       open, and a WriteNoSnpPtl P to X merges into W and gets its DBIDResp.
       When the credit returns, bank 1 offers W without a check, and W's
       line can be pulled without P's bytes while P's RN still gets Comp.
     - serious
     - The window closes on data, as the RTL already does. A slot closes
       when its write's beat and every merged beat are in, or when a younger
       FREQ of its tag allocates, and the write wants the host issue picker
       only after its slot is released. No bank can hold an open write, and
       no logic is added. The interface and the plan now define the close by
       this rule instead of by the choice to send. This replaces the
       proposed compare of each slot with the four bank picks, which would
       add 32 seven-bit compares and a bypass into L2.
     - ``review``, case ``review_bank_window`` (W gets its beat in entry
       30, bank 1, while A in entry 4 holds the host issue picker without
       a credit, then P). It passes, and it fails on a copy of the RTL that
       closes the window at the re-issue, where P's RN gets Comp before
       P's beat is in.
       ``model/run_models.sh`` (``ptb_pipeline``, invariant "no open write is
       ready to be re-issued to the host").
       ``backpressure`` (fabric writes behind a slow ``host_tx_req``), to be
       run.
   * - 25
     - The only free shared entries are 30 (bank 1) and 50 (bank 2). A host
       header takes 30 while a fabric 64-byte request allocates in the same
       cycle. The first draft took the second shared entry from the cleared
       search of the lowest bank that found one, which is empty in bank 1,
       so the fabric request waits with 50 free, where today it gets 50.
       With free shared pairs (26, 27) and (50, 51), the second shared pair
       is lost in the same way. Both leave a request waiting while the
       entry or pair that the interface gives it is free, and both fail the
       planned equivalence check.
     - moderate
     - Taken as proposed. Each bank makes the shared entry and shared pair
       searches with and without its own lowest result. The center takes
       the cleared result and its below flags only from the lowest bank
       whose uncleared search found one, takes the uncleared results and
       below flags of the banks above it, and applies "lowest bank first"
       and the OR of the below flags to that mix. The pair match comes from
       the bank of the lowest shared entry. Each bank makes today's eight
       searches on its 24 entries.
     - EQY of the allocation logic, banked against today's
       (``tests/eqy/run.sh``), proved at 96 and 128 entries, and seen to
       fail on a copy that takes the highest bank first.
       ``review``, case ``review_bank_shared`` (after requests that take
       the last free HREQ and FREQ entries, a host header and a fabric
       request allocate in one cycle with free shared entries 30 and 50,
       then with free pairs (26, 27) and (50, 51)). It passes, and it
       fails on a copy of the RTL that takes the second shared entry and
       pair only from the cleared search of the lowest bank.
   * - 26
     - The first draft said that the Murphi models choose the served entry
       freely in each cycle and need no change. The pipeline model closes a
       window write only at its re-issue, in the same step that sends it,
       so it could not reach the state of finding 24, in which a write
       whose beat is in stays open while a bank holds it.
     - moderate
     - The pipeline model closes a write in the cycle after its beat and
       every merged beat are in, as the RTL does, and re-issues it only once
       it is closed. An invariant states that no open write is ready to be
       re-issued, and the bypass from the re-issue select becomes an
       assertion. With that invariant no rule depends on whether a pick is
       held, so the free choice covers every picker order, and the model
       needs no banks. This replaces the proposed two-bank picker in the
       model. The picker's own rules are checked by its unit testbench.
     - ``model/run_models.sh`` (``ptb_pipeline``, invariant "no open write
       is ready to be re-issued to the host"), and ``model/cases/run.sh``,
       whose case ``close_at_reissue`` closes the window at the re-issue and
       must fail that invariant. ``tests/unit/tb_ptb_picker.sv`` (in
       ``make unit``), which passes on the banked picker and fails on the
       old picker and on ten broken copies.
   * - 27
     - At freeze the standard cells take about 21,080 um2 of the 48,345 um2
       core (0.133 um2 a cell). The 2,000 to 4,000 added cells take about
       265 to 530 um2, so the frozen core would start at 50.5 to 51.1%
       against the 50% target.
     - minor
     - The outline stays as frozen, since the specification's limits now
       hold the die to the freeze outline. The estimate did not hold: the
       banked netlist has 134,921 logic cells, 8,100 fewer than the frozen
       one, and starts at 49.02% of the frozen core. The chains are stitched
       from the same netlist (22,349 flops).
     - synthesis and floorplan of the banked RTL at efacdca (the flow's
       floorplan log reads 49.02%), and ``make check-floorplan`` on its
       placement (run place_banks), which passes with 49.21% start
       utilization, the frozen die and 22,520 core_clk scan flops in 24
       chains of at most 939
