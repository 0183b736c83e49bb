Yenisei-PTB plan
================

Design
------

Yenisei-PTB (``ptb``) is the protocol translation bridge between the
transaction layer of the x8 host link, which carries the CXL.cache and CXL.mem
message classes, and the accelerator's CHI coherent fabric. It translates
opcodes, tracks every outstanding transaction, keeps requests to one line in
order, merges byte-masked partial writes and drops stale responses. The bridge
holds no cached data. Coherence is resolved at the two homes (the host for
host memory, the fabric's home node for device memory).

In every cycle of ``core_clk`` (943 ps) the bridge can take one header from
each side, send one translated header each way, and move one 512-bit beat into
and one out of its line buffer. A beat carries a whole 64-byte line, so the
buffer passes 64 bytes per cycle, or 68 GB/s, shared by both directions.

What you see at the ports and in the registers is specified in the Yenisei-PTB
interface. This plan describes how the block meets that specification and how
it is built in ASAP7. The block is one flat level of about 50,000 standard
cells (estimate) and 11 macros, because the 512-bit data path crosses it from
edge to edge and any partition boundary would cut every lane.

Every macro is a ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits,
8.36 x 33.6 um, pins on its west side on M4). Its only Liberty view is
typical, so every figure in this plan that rests on its timing or power is
marked as an estimate.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - module (instances)
     - contents
   * - ``ptb_host_ingress``, ``ptb_chi_ingress``
     - port registers, an input queue for each request, snoop and data
       channel (``host_rx_req`` and ``host_rx_dat`` each keep one for both
       VCs), header decode, the 128-byte split on the CHI side, inbound
       credit return
   * - ``ptb_opcode_map`` (``u_map_to_fabric``, ``u_map_to_host``)
     - 32 entries of 8 bits in flops, indexed by the inbound opcode and
       written over AHB
   * - ``ptb_tracker``
     - the partial-tag CAM on two lookup ports, entry state, generations,
       tail flags, the write-combining window, the returned-ID store and the
       record macros ``u_record_host`` and ``u_record_fabric``
   * - ``ptb_line_buffer``
     - the lane macros ``u_lane[0]`` to ``u_lane[7]``, the byte-valid macro
       ``u_byte_valid`` and the per-lane bypass registers
   * - ``ptb_datapath``
     - the write-port and read-port muxes, the byte-masked merge and the
       split beats
   * - ``ptb_arbiter``
     - outbound credit counters, response and snoop priority, one record
       read per direction per cycle, the output registers
   * - ``ptb_cfg``
     - the AHB-Lite slave on ``cfg_clk``, the crossing into ``core_clk``,
       the registers and the link activation
   * - ``ptb_regfile_128x64``, ``ptb_clock_gate``, ``ptb_sync``,
       ``ptb_reset_sync``
     - wrappers for the macro, the ICG cell, the two-flop synchronizer and
       the reset synchronizer

The tracker is the unit that decides order and correctness, and the arbiter
is the one control-heavy unit. Every macro, clock gate and synchronizer sits
behind its wrapper, and no other module names a kit cell.

Message flows
~~~~~~~~~~~~~

Each flow allocates one tracker entry of a fixed class, except a 128-byte
fabric request, which takes an aligned pair. Responses never allocate.

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 44

   * - flow
     - enters on
     - class
     - data through the line buffer
   * - host read of device memory
     - ``host_rx_req`` vc 0
     - HREQ
     - ``chi_rx_dat`` (CompData) to ``host_tx_dat`` vc 0
   * - host write to device memory
     - ``host_rx_req`` vc 1
     - HREQ
     - ``host_rx_dat`` vc 0 to ``chi_tx_dat``
   * - fabric read of host memory
     - ``chi_rx_req``
     - FREQ
     - ``host_rx_dat`` vc 1 to ``chi_tx_dat`` (CompData)
   * - fabric write or copy-back to host memory
     - ``chi_rx_req``
     - FREQ
     - ``chi_rx_dat`` to ``host_tx_dat`` vc 1
   * - host snoop
     - ``host_rx_snp``
     - HSNP
     - ``chi_rx_dat`` (SnpRespData) to ``host_tx_dat`` vc 1

The message sequence of each flow is given in the Yenisei-PTB interface,
section Message flows.

Pipeline
~~~~~~~~

A request header passes six stages. Each stage takes one cycle.

====  ==========================================================================
I0    port register
I1    decode, opcode map lookup, partial tag
L1    compare on both lookup ports against every entry, allocation, tag write
L2    age-priority select, write-combining check, decision to issue, wait or
      merge
A     arbitration for the output channel and its credit
E     output register
====  ==========================================================================

A header that transfers in at one clock edge is in E after the fifth edge and
transfers out at the sixth, when there is no contention and a credit is held.
The interface's limit is seven cycles.

Read data takes a shorter path of four stages.

====  ==========================================================================
R0    port register
R1    index and generation check, buffer write, record read
R2    buffer read, with the lane bypass
R3    output register
====  ==========================================================================

The first beat of a read response therefore leaves on ``host_tx_dat`` at the
fourth edge after its CompData arrives. The interface's limit is five cycles,
and it holds for CompData on ``chi_tx_dat`` as well (Yenisei-PTB interface,
section Figures).

Updates that reach every entry
  At 96 entries a signal that goes to every entry crosses most of the die
  through a buffer tree, so each such signal is driven from a flop or a few
  gates after one. Four updates are therefore applied by the entries one cycle
  after they are decided, and none of them adds a cycle to either path above.

  * A commit of the arbiter (an issue, a DBIDResp or Comp, an answer to the
    host, a data beat, the lock release of a buffered snoop answer, and read
    data sent on the fast path) is registered with its entry index, and the
    entry applies it in the next cycle. Until then the entry is skipped by the
    pickers that could offer it again, so nothing is sent twice.
  * A link decided in L2 (the entry that a request waits on, the fabric read
    that holds a snoop, or the copy-back that a snoop checks) is registered
    and written into its entry in the next cycle, together with the check's
    lock on the copy-back. In that cycle the entry compares the completions
    that it waits for with the incoming link, and the checker takes the link
    of a snoop queued in the cycle before from the register.
  * A write leaves the write-combining window one cycle after its slot does.
  * Stale responses and stale beats are counted in ``STALE_COUNT`` two
    cycles after they are dropped. Unsupported messages are counted in
    ``ERROR_COUNT`` one cycle after they are dropped.
  * A message that leaves an output port is seen by its entry one cycle
    later, so a port's ready input ends in a flop. An entry is therefore freed
    one cycle after its last message has transferred.

  The port registers of ``host_rx_rsp`` and ``chi_rx_rsp`` also hold the
  response's entry decoded to one-hot, and every entry compares its own
  generation, so a response reaches an entry as a few ANDs of flops. Each
  bank of a picker holds its pick as a 7-bit index with a held flag, the
  picked entry's fields are read through muxes on that index, and the room
  in each output queue and each outbound credit are known from flops before
  the arbitration starts. A header queue's room follows from its count and its
  formation register, and the data queues and the credit counters register
  their flags with both outcomes of the commit compared ahead. MemData that
  a picker holds toward the link chosen for the buffer's read port, and a
  DBIDResp or Comp that a picker holds, claim their record macro before the
  pick is known to commit. When the pick does not commit, the macro is idle
  for that cycle.

  Most wants end only with the entry's own commit: the issues, the snoop
  answers, Cmp, read data, snoop data and NonCopyBackWrData. Their pickers
  check only the channel of the held pick, not the entry, so a commit does
  not wait on a search of the entries. Write data to the host can also be
  withdrawn by a snoop's lock on its copy-back, so its picker compares the
  lock applied at the last edge with the held entry of each bank. The
  DBIDResp and Comp picker still checks the entries, because a snoop or a
  lock can withdraw those messages as well. The data direction is chosen
  from the held picks and their channels, without the lock compare, so a
  pick that the lock withdraws still claims and its cycle is lost. The
  claim steers the record macros and the fast paths, whose commits reach
  the credit counters, and only the port register of an
  output queue loads on the port's ready. The flag that lets CompData on
  the fast path take the fabric record drops while a held host issue can be
  sent, which is known from flops, and read data on the fast path waits on
  the same early claims. A picker that
  serves one channel searches its entries whether or not the channel is
  open and keeps its pick while the channel is closed, so the channel gates
  only the offer and not the search. The data picker toward ``chi_tx_dat``
  does the same with the channel that both of its sets share.

  R1 reads a beat's expected-beat flags and generation through muxes on the
  entry index that the beat's header carries, or for RwD data on the head of
  the RwD order, which is held as an index read ahead of the pop, and
  compares the generation once. A merging beat is checked against registered
  copies of the merge-queue head's flags. The allocation candidates for I1
  are searched over the free entries without the five current candidates,
  and the candidates that I1 does not take are merged back by compares of
  flops, so the late valid of a lookup port passes only a few gates. A
  search result is ranked against a candidate by looking for a searched
  entry below the candidate, so the search's encoder gives only the index
  and stays out of the ranking. The searches run in four banks of
  consecutive entries (``ptb_allocator_bank``), and each result is taken
  from the lowest bank that found one, which gives the same index as one
  search over all entries (Tracker entry banks, section Allocation). The
  L1 tags reach the entries from four copies, one for each bank, and L1
  compares the next fabric request with the window slots for L2. The
  request queues carry each header's partial tag, and the host ingress
  keeps a copy of the enable bits of ``MAP_TO_FABRIC``, so neither head
  waits for a lookup behind the choice between them.

  The ``chi_rx_rsp`` register also keeps the response's opcode, as one flag
  for each kind, and its generation once for each group of eight entries.
  The messages that have left the output ports are kept the same way, as a
  valid bit and the low three index bits for each group. A copy loads only
  for its own group, so it drives eight entries and synthesis cannot merge
  it with the others. Stale responses are found through one accept flag for
  each group. In an entry, the free reaches only the valid and tail flags
  and five kind flags (HREQ read, HREQ write, FREQ read, FREQ write and host
  snoop). They are set at allocation and cleared with valid, and the want,
  expect and free terms read one of them in place of valid, the class and
  the write bit. The rest of its state is held clear while the entry is not
  valid, since a freed entry has no wait, pending message or lock left, and
  its generation advances in the cycle after the free, which is still a
  cycle before the entry can be allocated again. The copy-back check
  registers its outcome (no match in the record, or the line's beat is in
  and whether the line is bogus), and the entries apply it in the next
  cycle, so a snoop that the check forwards or answers moves one cycle
  later.

Tracker
~~~~~~~

``TRACKER_ENTRIES`` sets the number of entries. It is planned at 128 and
accepted from 96 to 128. The record and line-buffer macros stay 128 words deep
whatever its value, and the entry index stays 7 bits.

Each entry holds in flops its valid bit, class, state, a 12-bit partial tag
(the 40-bit line address folded by XOR), a tail flag, a 5-bit generation, a
few status bits and the returned-ID field. The ID that the bridge gives out
(CHI TxnID or DBID, CXL CQID) is ``{generation, index}``, 12 bits. When an
entry is freed its generation advances by one. A response whose generation
differs from its entry's, or which its entry does not expect, is dropped,
counted in ``STALE_COUNT`` and has its credit returned, so a late response
cannot complete a reused entry. Note that the generation is 5 bits, so this
holds for a response that is late by fewer than 32 reuses of its entry.

Entries belong to three classes: HREQ (host reads and writes), FREQ (fabric
reads, writes and copy-backs) and HSNP (host snoops). Register ``RESERVE``
gives each class a number of reserved entries at fixed indices. FREQ owns
entries 0 to 2P-1 as P aligned pairs (P is at least one), HREQ owns the next
RH entries and HSNP the next RS, and the rest are shared. A class allocates
from its own entries and the shared ones. A 128-byte fabric request needs an
aligned pair, and counting free entries does not guarantee one, so its
reservation is made of pairs that no other class may take. The reset values
are four pairs, 8 HREQ entries and 8 HSNP entries.

Lookup and allocation
  There are two lookup ports, one for headers from the host and one for
  headers from the fabric, so one request each way can allocate in a cycle.
  In L1 each port compares its partial tag with every entry. The CAM already
  holds the entries allocated in the previous cycle, and the two new tags are
  compared with each other in the same cycle, with the host port counting as
  older. Each port allocates an index that was prepared in the previous cycle
  from the free entries that its class may use, and the two ports never get
  the same index. While a host header waits at the head of its queue and its
  class has no free reserved entry, the fabric port's candidate passes over
  the lowest free shared entry and the pair that holds it, which the host
  port may take. When the two candidates share an entry, the host port
  takes it and the fabric port waits. The tag is written at the end of L1.

Order within a class
  HREQ and FREQ each keep their own chains and their own tail flags, and a
  hit counts only against an entry of the same class. HREQ addresses device
  memory and FREQ host memory, so a partial-tag match between them is always
  false. A wait across the two classes could also close a loop through the two
  homes when each depends on the other, which is why it is never made. Every
  request, reads included, waits until the youngest older request of its
  class and tag has completed, unless it merges. In L2 that request is the one
  hit entry whose tail flag is set, and the new request takes the tail.
  Requests of one class and tag therefore complete in arrival order, the tail
  always belongs to the youngest live request of its tag, and no age matrix is
  needed. A false partial-tag match only costs a wait.

Records
  Each entry has a 64-bit record (line address 40 bits, originator ID
  23 bits, one flag bit), written once at allocation into the record macro of
  the side that allocated it. ``u_record_host`` holds the records of HREQ and
  HSNP entries and is read only by the pipeline that sends host-bound
  messages, for the host's tag or UQID. ``u_record_fabric`` holds the records
  of FREQ entries and is read only by the pipeline that sends fabric-bound
  messages, for the requester's TxnID and SrcID. Each macro has one writer and
  one reader, so two allocations in one cycle never meet on a write port.
  A FREQ entry also keeps its originator ID in flops, in the bits of the
  returned-ID field that a fabric read leaves free and eight more, so
  CompData sent by its picker reads no record.

Re-issue
  A request that waited no longer has its header. When it may go, it reads
  its own side's record and hands the line address to the other direction's
  A stage. Responses get the record read first. A waiting re-issue takes the
  next free read slot, or one forced slot after 16 cycles, so neither starves.
  A held issue toward the host goes ahead of CompData on the fast path
  (section Pickers).

Returned IDs
  An ID that arrives with a response and is needed by a later message (the
  home's DBID and node ID from DBIDResp, the host's UQID from GO_WritePull) is
  kept in the entry's returned-ID field until that message leaves, because the
  output may be held back by the partner.

Pickers
  Eight pickers choose the entries whose messages are offered to the
  arbiter: re-issued snoops, re-issued requests, host issues, DBIDResp and
  Comp, snoop answers, Cmp, and data toward each link. Each picker splits the
  entries into four banks of ``BANK_ENTRIES`` = 2 x ceil(``TRACKER_ENTRIES``
  / 8) consecutive indices (24 at 96). A bank searches its own entries round
  robin from its pointer and holds one pick, and in the offer cycle the
  picker offers the pick of the first holding bank after the bank that it
  served last. A commit loads the next pick of the served bank at the same
  edge, so a picker still commits one message per cycle. An entry that can
  be sent waits for at most 4 x ``BANK_ENTRIES`` - 1 messages of other
  entries (95 at 96), counted from the cycle after it starts to wait, which
  is the first cycle in which its picker can offer it. The registers and
  rules are given in Tracker entry banks, sections Pickers and Fairness.

  The two data pickers have two sets each: MemData and write or snoop data
  toward the host, CompData and NonCopyBackWrData toward the fabric. Both
  sets follow one circular order over all entries, so while both channels
  are open the bound above counts every message on the picker's output. A
  set whose channel is closed keeps its picks, and the other set runs ahead
  meanwhile. When the closed set can go again, its entries that the run
  passed go first. Over the whole wait, closures included, the bound holds
  for the messages of the entry's own set. Counted over the output, an
  entry that starts to wait during such a run can also see the passed
  entries of the other set go first, so that bound is met only while
  neither set's channel closes alone (Tracker entry banks, section
  Fairness).

  Read data in the cycle in which it is written, a first issue, and the
  DBIDResp of a write that did not wait take a fast path beside their
  picker. A fast path may take its output only if no message for that
  output waited in the cycle before, other than one sent in that cycle,
  whether or not the channel was ready. An offer that does not go joins the
  picker. The fast paths therefore keep their latency while nothing waits,
  and the bound above holds on every output that has one. Read data also
  gives way when the other link's data picker can take the line buffer's
  read port in that cycle.

  A read data beat that loses the read port in its first cycle is offered
  once more in the next cycle from a register, under the same rules, while
  its entry joins its picker as well. The second try goes ahead of a new
  beat. The data pickers skip the entry while its second try is offered, so
  no bank loads an entry whose try may commit.

  A fabric read that joins the host issue picker needs the fabric record
  macro. CompData sent by its picker takes the requester's SrcID and TxnID
  from its entry, so the two never meet on the macro. CompData on the fast
  path, and its second try, read the macro, and they give way while that
  picker holds an issue and ``host_tx_req`` can take it. Behind CompData the
  deferred reads would keep the fast path shut, since it gives way to them,
  and under sustained load the entries would be held longer. When CompData
  from the picker gave way as well, the read port stayed idle in about 2.5%
  of the workload run's cycles.

Write combining
  The window holds the full line addresses of up to eight fabric writes that
  have not been sent to the host. A write closes when its own beat and every
  merged beat are in, or when any younger FREQ of its tag allocates, so only
  a tail can be merged into. Its slot is released once the write has closed
  and all of these beats are in, and the write leaves the window one cycle
  later. Only then is it offered to the host. A 64-byte byte-masked write
  (WriteNoSnpPtl or WriteUniquePtl) whose full line address matches an open
  write merges into that write's line.
  Only one merge is in flight. The merging write gets its DBIDResp only after
  the target's beat and every earlier merged beat have been written, and the
  target goes to the host only after every merged beat is in. Beats are
  therefore written in arrival order under their byte masks, and the line
  holds the youngest older write of each byte. A read is never served from the
  buffer.

128-byte requests
  A 128-byte fabric request takes a fixed pair of entries (2k and 2k+1) under
  one ID. DataID selects the line of each beat. The one CompAck of a read, or
  the Comp of a write after both lines have left, frees both entries.

Snoops
  A host snoop looks up the FREQ entries but never joins a chain and never
  waits behind a request. If it finds a fabric read whose GO has arrived and
  whose CompAck has not, it is held until that CompAck, because a snoop sent
  after the GO must see the read's result. If it finds a WriteBackFull that
  has had its DBIDResp and not yet its GO_WritePull, the line buffer holds the
  only current copy of the line. The snoop then waits for the copy-back's
  beat, and the bridge answers RspIFwdM with the buffered line itself. No
  snoop goes to the fabric, and the copy-back's later pull data is sent with
  the bogus bit set. This rule compares full line addresses, because a false
  match would answer for the wrong line. While held, a snoop waits only on
  responses (the CompAck, the copy-back beat, H2D data and ``chi_tx_dat``
  credits), so the snoop channel cannot deadlock behind requests.

  Of a 128-byte request the snoop sees only the entry of its own line. L1
  narrows each entry's hit by the snoop's line bit, so the GO, the
  GO_WritePull and the open window of the other line never hold or answer it.
  A DBIDResp that the picker commits in the snoop's L1 cycle comes too late
  for the hold and reaches its entry only after L2, so L2 also checks the
  snoop against the copy-back of the registered commit, and the snoop is
  answered from the buffer.

  The copy-back check answers the snoops of such a line one at a time, and
  it takes the next snoop from its queue only after the answer that it last
  gave from the buffer has been committed to ``host_tx_rsp``. The snoop
  answer picker serves waiting answers by bank and index, not by age, so
  without that wait a younger snoop's answer could leave before an older one
  of the same line (bench run ``snoop_order``).

Core reset
  A core reset restarts every generation at zero, so IDs from before the
  reset appear again. The link activation keeps a late answer from reaching
  them. A partner raises its
  acknowledge only when every transaction that the bridge started before the
  reset has finished or been cancelled at its home, with its responses
  discarded, and every credit from before the reset is forgotten. The bridge
  then loads its outbound credit counters and grants its inbound credits once
  (Yenisei-PTB interface, section Credits and link activation).

Line buffer and data path
~~~~~~~~~~~~~~~~~~~~~~~~~

The line buffer has one 64-byte line for each tracker index. Lane k (bytes 8k
to 8k+7) lives in ``u_lane[k]``, and ``u_byte_valid`` holds the 64 byte-valid
bits of each line. The macros' bit write mask applies byte masks directly.
A per-entry flop marks a line empty, so the first write into a line writes the
whole valid word and clears what an earlier owner left, and later merges only
set bits.

The write port takes one beat per cycle from ``host_rx_dat`` or
``chi_rx_dat``, and the read port gives one beat per cycle to ``host_tx_dat``
or ``chi_tx_dat``. An inbound data credit is returned only when its beat has
been written, so each side's skid queue never holds more beats than it granted
credits for. RwD write data carries no tracker index. The bridge therefore
grants RwD data credits only for HREQ writes that it has already allocated,
one for each in order, and each RwD beat is written straight into its line.

A line written at the end of R1 cannot be read from the macro in R2, because
the read and the write fall on the same edge. Each lane loads the beat on its
write pins into a bypass register beside its pins in every cycle, and the read
mux takes it after a read whose index equalled the index written at the same
edge. The register has no enable, because read data is used only in the
cycle after its read. The simulation model of the macro returns unknown data for a read of a word written at the same edge, so
any path that depends on that read fails in simulation.

Clocks, resets and crossings
----------------------------

================  ========  ====================================================
clock             period    clocks
================  ========  ====================================================
``core_clk``      943 ps    everything except the AHB side of ``ptb_cfg``
``cfg_clk``       4.0 ns    the AHB side of ``ptb_cfg``, asynchronous to
                            ``core_clk``
``scan_clk``      10 ns     every scan flop in shift mode, created on both
                            ``core_clk`` and ``cfg_clk``
================  ========  ====================================================

The tester's 100 MHz shift clock arrives on ``core_clk`` and ``cfg_clk``
through the chip's clock network, so the block holds no clock mux and none
enters the insertion budget. There are two sign-off modes, ``func`` (the main
one) and ``shift``.

The opcode tables and every register live in the ``core_clk`` domain, because
the pipeline reads them in every cycle. An AHB access is carried into
``core_clk`` as a request toggle through ``ptb_sync``, with its address, write
flag and data held stable until the acknowledge toggle returns through a
second ``ptb_sync``. Read data is held stable in the same way. Every path
between the two domains is bounded by one ``core_clk`` period (943 ps) with
the clock latency ignored, and has no hold check. A request in I1 in the cycle
in which a table entry changes reads either the whole old entry or the whole
new one.

Resets
~~~~~~

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is asserted
asynchronously and released through ``ptb_reset_sync`` in its own domain, two
edges of its own clock after the pin rises. These two-flop synchronizers hold
the only asynchronously reset flops of the design. Every other flop is reset
synchronously by its domain's synchronized reset. What a reset of one domain
alone does is specified in the Yenisei-PTB interface, section Resets.

While a side is in reset, it loads its last-seen toggle from the other
side's synchronized toggle. Each side also ignores toggles while it sees the
other side's synchronized reset asserted. While the core is in reset, the AHB
side answers every access with ERROR and toggles nothing. A reset of one
domain alone therefore never replays or loses an access.

Each reset must stay low for at least 20 ns, with both clocks running. The
slower clock sets this length. A core reset reaches the AHB side through a
two-flop synchronizer on ``cfg_clk``, which needs up to three edges (12 ns).
The core's toggle settles in its first cycle of reset and crosses through the
same three edges, and the AHB side must still see the core in reset when it
loads that toggle. 20 ns is five ``cfg_clk`` periods. It covers the three
edges of the crossing, one edge for the load and one period of margin. A
reset of the AHB side reaches the core in three ``core_clk`` edges (2.8 ns),
well inside the same length. A synchronizer that carries a toggle must hold
the other side's current value by the time its own domain leaves reset, so it
must refill within the same window.

Test
----

The block is full scan. Every flop is a scan flop except the flops of the two
reset synchronizers, because the kit's scan flops have no asynchronous reset.
For the same reason the RTL uses synchronous resets everywhere else.

There are 25 chains. Chains 0 to 23 are on ``core_clk`` and chain 24 is on
``cfg_clk``. No chain may be longer than 1,000 flops. The planned 19,000 core
flops give about 800 per chain, and the 24 chains hold up to 24,000 before the
limit is reached. Each chain ends on a flop that the active-low synchronous
reset clears, and never on a synchronizer's first stage, so that
``scan_out`` is known once the block leaves reset. Chains are stitched
after placement, and ``scan_out`` is tied low in the RTL until then.
Once the clock tree is built, the core_clk chains are stitched again in the
order of the tree: each flop is keyed by its clock ancestor two stages up,
and the keys follow a Hilbert curve over the core. Chain neighbours then
share most of their clock path, so the shift paths need few hold buffers
(run chain_branches), for about 40% more chain wire.

Clock gates are ICG cells behind ``ptb_clock_gate``, and their test enable is
``scan_en``, so every gated flop shifts. ``scan_mode`` bypasses both reset
synchronizers, which gives the tester direct control of every reset. In
``func`` mode ``scan_en`` and ``scan_mode`` are held at 0 by case analysis,
and in ``shift`` mode both are held at 1.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.4 times as tall as wide, sized for 50%
utilization of the core with the scan flops and macros counted.

=============================================  ===========================
item                                           value
=============================================  ===========================
standard cells, planned (estimate)             9,500 um2
macros, 11 x 8.36 x 33.6 um                    3,090 um2
core area at 50% utilization                   (9,500 + 3,090) / 0.5
                                               = 25,180 um2
width, sqrt(25,180 / 1.4)                      134.1 um, taken as 135 um
height, 1.4 x width                            187.8 um, taken as 190 um
core, 135 x 190 um                             25,650 um2, 49.1% used
=============================================  ===========================

The outline is recomputed from the cell area of the first synthesis (see
Sizing), keeping the aspect and the utilization.

Bands
~~~~~

The block has two bands. The data band in the south carries the 512-bit beats
straight across from west to east. The control band in the north carries the
headers through the tracker.

Data band
  The eight lane macros stand in one row just above the south strip, in
  order from west to east. Lanes 0 to 3 lie west of the
  center line (R0, pins facing west) and lanes 4 to 7 east of it (MY, pins
  facing east). Each lane has a channel of 8.64 um on its pin side, and one
  more channel lies on the center line, so the row is 8 x (8.36 + 8.64) +
  8.64 = 144.6 um wide and one macro (33.6 um) tall. The data band is four
  lane heights above the strip, 134.4 um, and the data pins of lanes k and
  k+4 stand in its k-th quarter on both edges, counted from the south. The
  byte lanes cross the band from edge to edge above the row on every layer
  and turn south to their lanes. The strip under the row, about 10 um tall,
  holds the AHB slave, the crossing and the clock entry, so the data band is
  144.4 um tall with it.

  The lanes first stood in two back-to-back columns of four on the center
  line. Because the macros block M1 to M4, only M6 then carried west-east
  wires across 134 um of the data band, and global routing overflowed at the
  top of the columns. The row took 27% off the probe's overflow and 40 ps
  off the worst placed path (run place_lane_row).

Control band
  The control band takes the rest of the height, 190 - 144.4 = 45.6 um. Its
  area is 135 x 45.6 = 6,156 um2. The three control macros take 843 um2 of
  it, which leaves room for 2,657 um2 of cells at 50%. The CAM's flops and its
  two-port compare alone are planned at about 1,700 um2 (64% of that room),
  so only the CAM and the entry state sit on the center line.
  ``u_record_host`` and ``u_byte_valid`` stand on the west side beside the
  host-side header logic, and ``u_record_fabric`` on the east side beside the
  CHI-side header logic.
  Each is 33.6 um tall and fits the band with 12 um to spare.

Above the lane row
  The header queues, the opcode maps and the write-combining window sit at
  the top of the data band, and the data path muxes and port registers below
  them, across the width of the band. The placer puts the lanes' bypass
  registers and the read muxes between the row and the port registers.

Data pickers
  The two data pickers and the registers of read data's second try are
  guided into the tracker's middle, 78 to 102 um by 136 to 154 um, during
  global placement only. They pick the line buffer's read address, which
  goes to all eight lanes. Left to the placer they went to the north edge,
  about 200 um from the lane row, and that address missed setup by 288 ps
  after placement. No other cell enters the box during global placement,
  so the box is kept to about four times the area of the guided cells.

Port edges
  The data ports of both links sit on the west and east edges in the lanes'
  bands, and the global routes overflowed there where placement packed the
  port registers and their buffers at 64 to 70% of the free area. During
  global placement two boxes, 0 to 35 um by 0 to 70 um in the west and 160
  to 189.54 um by 50 to 115 um in the east, are capped at 80% of their
  rows by fixed stand-in cells, which are removed before detailed
  placement.

The band heights follow from these areas. The data band is fixed by four lane
heights and the strip. The control band must hold the CAM, the entry
state and the three control macros at 50%, and its edge length must hold the
header pins (below). At the planned sizes the pins need more height than the
logic (38.4 um against 31.4 um), and both fit in 45.6 um. If the first
synthesis is larger, the outline grows at the same aspect, and the added
height goes to the control band.

Pins
~~~~

The host link takes the west edge, the CHI fabric the east edge, and AHB-Lite,
the clocks, the resets and scan the south edge. Pins on the west and east
edges use M4 and M6, and pins on the south edge use M5. Pins on M4 must be at
least three M4 tracks apart (3 x 48 nm = 0.144 um), and pins on M6 at least
two M6 tracks apart (2 x 64 nm = 0.128 um). Pins on M5 keep three tracks
(0.144 um). With both M4 and M6 in use a side edge holds
1/0.144 + 1/0.128 = 14.76 pins per um.

Each lane row carries 16 bytes of data and 16 byte enables in each direction,
so 2 x (128 + 16) = 288 pins on each side edge. The handshake, credit, VC and
ID pins of the data channels, and the 64-bit CHI data headers, stand with the
header pins at the north end of their edge.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - edge
     - pins
     - count
     - length needed
   * - west
     - request, snoop and response channels, link activation pair
       (309), data-channel control (42)
     - 351
     - 351 / 14.76 = 23.8 um at the north end
   * - west
     - lane data and byte enables, 288 in each of four rows
     - 1,152
     - 288 / 14.76 = 19.5 um of each 33.6 um row
   * - east
     - request, response and snoop channels, link activation pair (433),
       data-channel control and data headers (134)
     - 567
     - 567 / 14.76 = 38.4 um of the 45.6 um control band
   * - east
     - lane data and byte enables, 288 in each of four rows
     - 1,152
     - 19.5 um of each 33.6 um row
   * - south
     - AHB-Lite (86), clocks (2), resets (2), scan (52)
     - 142
     - 142 x 0.144 = 20.4 um on M5, centered on ``core_clk``

The counts are taken from the port list of ``ptb``. If you change a
channel's width, recount its edge against this table. The west edge carries
1,503 pins and the east edge 1,719, on 190 um each. Neither fits on M4 alone. A lane row would need 288 x 0.144 = 41.5 um against
its 33.6 um, and the east header group 567 x 0.144 = 81.6 um against the
45.6 um of the control band. Both need M6 as well. ``core_clk`` enters at the
middle of the south edge.

Power
-----

The block takes 146.0 mW at TT (0.7 V) in the sign-off command's power check
of run clean_8023950, with the activity of the command's workload (the
bench's ``workload`` test: host reads, fabric reads and snoops at 0.5 per
cycle each and writes at 0.04, with core_clk at 943 ps). The register files
take 44% of it, and the clock tree and the registers' clock pins most of the
rest. The table splits the command's per-instance figures by class.

============================  =========  ========  =========  =======  ======  ======
class                         instances  internal  switching  leakage  total   share
                                         (mW)      (mW)       (mW)     (mW)
============================  =========  ========  =========  =======  ======  ======
register files                11         62.79     0.07       1.42     64.27   44.0%
clock tree buffers            1,559      13.43     9.46       0.06     22.95   15.7%
clock gates                   1,674      2.19      2.09       0.06     4.34    3.0%
registers                     22,037     20.81     1.55       0.06     22.41   15.3%
hold buffers                  20,607     2.25      1.51       0.02     3.78    2.6%
other buffers and inverters   39,380     2.61      13.83      0.06     16.50   11.3%
logic                         107,480    6.37      5.21       0.20     11.78   8.1%
total                         192,748    110.45    33.71      1.88     146.04  100%
============================  =========  ========  =========  =======  ======  ======

The clock tree buffers are the buffers and inverters between a clock port and
a clock pin, found by connection, with the tree builder's load cells. They
include the eleven macro clock buffers and the twelve ``cfg_clk`` delay
buffers. The hold buffers are the repair's ``hold*`` cells. Fill and tap
cells draw nothing and are left out of the count.

On the banked layout (run final_snapshot: the detailed route's snapshot
with 117 router markers, taken through the final stage with the grid
below) the command measured 143.5 mW with the same workload, and gives
these classes of its own: register files 64.3 mW, clock network 28.7 mW,
combinational 27.5 mW, sequential 23.1 mW, and leakage 2.0 mW (internal
109.8 mW, switching 31.7 mW). The per-instance split of the table above
was not made for that layout.

Each register file takes 5.84 mW. Its Liberty charges 1.345 pJ on every edge
of ``rclk`` and of ``wclk``, whatever the enables, which is 5.7 mW at full
rate, and 0.13 mW of leakage. The specification assumed 4 mW for each, so the
first plan of 100 mW was low. The specification's limits add no macro power
to the measured figure, because the Liberty already counts it.

The power can be reduced at three causes. The savings below are estimates
from the same figures, and none of the changes has been made.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - cause
     - change
     - saving (estimate)
   * - 8,390 of the 22,037 registers (38%) have no clock gate: 5,664 in the
       tracker's 96 entries (59 each), 1,410 elsewhere in the tracker, and
       the lanes' 512 bypass registers, which load in every cycle by design
     - a clock gate for each tracker entry on its update events, so that
       these registers come down to the 0.68 uW mean of the gated ones
       (1.37 uW today)
     - about 4.6 mW
   * - the register files' clocks run in every cycle. The enables are high
       92% of the time on the lanes and the byte-valid macro, 49% and 53% on
       ``u_record_fabric``, and 88% and 43% on ``u_record_host`` (write,
       read)
     - gate ``rclk`` with the read enable and ``wclk`` with the write
       enable, each enable taken from a flop one cycle ahead, because a
       gate's enable must come from a flop (see Clock tree)
     - about 9 mW in this workload, up to 63 mW with no traffic
   * - 20,607 hold buffers (3.78 mW), 8,158 of them on scan inputs only
       (0.81 mW)
     - order the scan chains by clock branch, which removes most of the
       scan-only ones
     - about 0.8 mW

=================================================  ========================
item                                               value
=================================================  ========================
power at TT, run clean_8023950                     146.0 mW
current per rail, 146.0 mW / 0.7 V                 209 mA
average density, 146.0 mW / 50,306 um2             2.9 W/mm2
register file, 5.84 mW / (8.36 x 33.6 um)          20.8 W/mm2
IR budget per rail, 2% of 0.7 V                    14 mV
=================================================  ========================

ASAP7 has no metal above M9, so the chip's bumps land directly on the M9
straps. The IR analysis feeds each rail at an assumed bump array of one bump
per rail every 40 um in each direction, with the two rails' arrays offset by
20 um, and spreads each feed under a 16 um pad. This array is an integration
assumption of this specification, and the chip must provide it. On the
189.5 x 265.4 um die it gives 30 bumps for VDD and 24 for VSS, whose array
starts 20 um further in, so a VSS bump carries 8.7 mA on average. The whole
2% per rail belongs to this block, and the drop in the package and bumps is
outside it. The feed points are generated from the grid by
``flow/scripts/bump_sources.py``, and you must generate them again after a
change of outline or grid.

Power grid
~~~~~~~~~~

Rails run on M1 and M2. Straps run on M5 and M6 across the core, with M5
straps at a fine pitch over every macro to reach its M4 supply pins. M7
carries a mesh of straps, and M8 and M9 form the top mesh. Signals never use
M8 or M9, and the block's supply pins are on M9.

The grid is sized from the drop map of the sign-off command's analysis at
the workload power. On the layout of clean_8023950, with each instance at its
own power (146.0 mW), the first grid dropped 15.7 mV (2.24%) on VDD and
16.7 mV (2.38%) on VSS. The table follows the worst instance of each rail
down the grid, from the voltage solved at every node of the network.

=============================  =======================  =======================
share of the drop              VDD                      VSS
=============================  =======================  =======================
worst instance                 lane 7's macro clock     a repair buffer in the
                               buffer, (161.1, 45.1)    lane 1 to 2 channel,
                                                        (58.8, 27.0)
bump to the M9 and M8 above    7.4 mV (47%)             7.7 mV (46%)
M8 down to M5 with the vias    1.2 mV (7%)              2.1 mV (13%)
M5 to M2 via stack             2.0 mV (13%)             2.2 mV (13%)
M2 and M1 rail to the cell     5.1 mV (33%)             4.7 mV (28%)
=============================  =======================  =======================

Neither point lies under a dense cluster: within 10 um the power density is
0.6 and 0.5 times the mean. Two causes add up instead. First, the bumps over
the lane row carry 2 to 3 times the mean current (up to 21 mA on VDD and
24 mA on VSS), because eight register files stand in that row, and the M8
and M9 straps of 1.6 um at 8 um spread it poorly. Second, both worst cells
sit where a rail ends at a macro's halo, 3.5 and 3.1 um from the nearest M5
strap of their net, so the rail feeds them from one side only. The VDD
figure is also high because the command's feed list was generated for the
earlier 181.5 x 254.1 um outline and misses the east column of VDD bumps.
With the feed list of this outline, the first grid drops 2.02% on VDD and
2.38% on VSS.

Each layer of the new grid follows from that map.

M8 and M9
  They carry each bump's current out over its 40 um square, and take no
  signal tracks. Their sheet resistance per net is 0.401 ohm times pitch over
  width, 2.0 ohm per square at 1.6 um on 8 um. The kit allows 2.0 um at most,
  with 1.0 um between wide straps, so both layers carry 2.0 um straps at a
  6.0 um pitch (1.2 ohm per square). This alone took the drop to 1.66% on
  VDD and 1.68% on VSS.

M5
  The rails carry the cells' current to the M5 straps, 27.9 ohm per um with
  M1 and M2 in parallel. A macro clock buffer draws 52 uA, so every um of
  one-sided rail costs it 1.5 mV. The pitch and offset are chosen for the
  fixed macro places (8.304 um, offset 1.068 um): every lane channel holds a
  pair, and no row end lies more than 3.6 um from a strap of each net. The
  longer pitch adds about 1 mV between straps at three times the mean
  density, and it takes 32% of the M2 to M5 via stacks away from M3 and M4.

M6
  M6 stays at 0.288 um on 5.4 um. A trial at 0.16 um, together with M7 at
  0.288 um, added 2.6 to 2.7 mV on both rails, more than the margin allows.

M7
  M7 drops from 0.544 um to 0.288 um at the same 10.8 um pitch. It only
  lifts the current from M6 to M8 over 3 um or less, and the narrower
  straps added 1.3 mV on VDD.

=========  ===========================  ===========================
layer      first grid                   new grid
=========  ===========================  ===========================
M1, M2     0.018 um rails               unchanged
M5         0.12 um pairs at 5.4 um      0.12 um pairs at 8.304 um,
                                        offset 1.068 um
M6         0.288 um at 5.4 um           unchanged
M7         0.544 um at 10.8 um          0.288 um at 10.8 um
M8, M9     1.6 um at 8.0 um             2.0 um at 6.0 um
macros     0.12 um M5 at 1.08 um        unchanged
=========  ===========================  ===========================

The new grid was analyzed the same way on a copy of the same layout, its
supply wires removed and the grid built again, with every instance at its
measured power and the feed list of this outline (run grid_from_ir).

==================================  ==========  ==========
figure                              first grid  new grid
==================================  ==========  ==========
VDD drop                            2.02%       1.70%
VSS drop                            2.38%       1.63%
M2 to M5 via stacks                 30,502      20,713
M2 track length taken               12.8%       12.8%
M3 track length taken               0.8%        0.5%
M4 track length taken               1.3%        0.9%
M5 track length taken               7.6%        5.3%
M6 track length taken               14.3%       14.2%
M7 track length taken               11.4%       6.8%
==================================  ==========  ==========

On the banked layout, built with the new grid from the floorplan on and
routed with it, the sign-off command's IR check read 1.31% on VDD (worst at
a core_clk tree buffer at (76.0, 37.0) um) and 1.51% on VSS (worst at the
host record macro's clock buffer at (14.4, 221.9) um) at 143.5 mW (run
final_snapshot, a layout that still holds 117 router markers).

A track's length is taken where a supply wire or via, widened by the
layer's spacing and half its wire width, covers it. The via stacks are what
cut M3 and M4: a quarter of the M4 tracks lie along the rails, and a stack
breaks them at every strap crossing, 5.4 um apart before and 8.3 um now.
Both rails keep at least 0.3 points of margin below 2%. The worst cells of
both rails still lie at a row end in the channel between lanes 1 and 2, so
a macro that moves needs a new M5 offset.

The first placed database gets an early drop estimate, so that the grid is
sized before routing. It gives each register file its Liberty figure and
spreads the rest of the measured 146 mW by cell area. On the placement of
place_routability it reads 3.78% on VDD and 3.21% on VSS with the first grid
and 3.88% and 3.08% with the new one, far above the routed analysis, so it
cannot stand in for the analysis of a routed layout at each instance's
power.

Clock tree
----------

``core_clk`` enters at the middle of the south edge. The tree is built for
300 ps of insertion and 60 ps of skew at SS on the frozen design. The
specification's caps are 350 ps and 80 ps, and they must still hold after the
kit update. The cap keeps the port registers aligned with the link layer and
the fabric router, which are clocked from the chip's balanced top-level tree.

The kit update raises wire capacitance by 5% on M4 to M7 and 8% on M1 to M3.
To first order, delay along the tree grows by no more than that fraction,
because the cells' intrinsic delay does not grow. On 300 ps that is at most
24 ps, and on 60 ps of skew at most 5 ps. The 50 ps and 20 ps of margin cover
that and leave room for the repair that follows.

Clock nets route on M5 to M7 with double spacing and the default width.
The kit's width tables allow only the default width and five times it or
more on M4 to M7 (0.024 um and 0.120 um on M5, 0.032 um and 0.160 um on M6
and M7), so a double-width wire there is illegal. The detailed router
marked such wires as Rect Only, and on M5 that class hardly fell from one
pass to the next (runs route_final, route_rule_m5 and route_clock_rule). A
wire of five times the width would take five tracks for each clock net.
The tree's delay estimate uses the default M5 wire.

The macros' clock pins hang on the register tree, not on an early branch, because
the cap leaves little room for useful skew and the macro read path is budgeted
at zero skew. A clock gate's clock arrives earlier than its registers', so
its enable must come directly from a flop. The ``cfg_clk`` tree is local to
the south strip and the AHB slave.

In shift mode both clock ports carry the tester's clock, so the paths
between the two trees and the AHB ports are timed against one clock. The
``cfg_clk`` tree is therefore delayed to the mean arrival of ``core_clk`` by a
line of buffers behind its port (12 BUFx2 at about 19 ps each, run
shift_balance). Functional mode sees only a later ``cfg_clk``, whose AHB
budgets follow the tree.

Synthesis gives one clock gate to each enable, so a gate in front of a data
queue drives about 600 registers, while most gates drive 16 or fewer. Before
the tree is built, each gate is split by location until every part drives at
most 24 registers within 25 um, and every part is an SLVT ICGx3 on the same
enable. The tree is then built from the clock ports only, with SLVT BUFx16f
buffers, so that a gate drives its registers directly and sits where a leaf
buffer would. A tree below each gate, as the builder makes by default, adds
two levels on gated branches, which the builder then matches by delaying
every plain branch.

The trunk is driven from a BUFx16f placed at the port, so that the port's
own driver does not charge the 130 um of trunk to the root of the tree. That
took 17 ps off every register's insertion at SS (run route_chains's tree).

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. Sign-off
applies a 5% derate, early and late, to cells and nets, and 10% to the macros,
which have only a typical view. The flop figures below are the kit's scan
flop SDFHx1 at SS in LVT, the flow's main Vt, at 20 ps clock slew and about
3 fF of load. An RVT flop is about 25 ps slower.

A register-to-register path gets the following.

=====================================================  ============
item                                                   ps
=====================================================  ============
period                                                 943
setup uncertainty                                      -30
setup of the capturing flop                            about -25
5% clock derate on the unshared launch and capture     up to -30
branches (2 x 5% of 300 ps at opposite ends)
left for the launching flop, logic and wire, derated   858
the same before the 5% derate, 858 / 1.05              817
clock-to-output of the launching flop                  about -75
logic and wire                                         about 740
=====================================================  ============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - budget
   * - register to register
     - about 815 ps from clock edge to capture, about 740 ps of logic and
       wire after the launching flop
   * - CAM compare (I1 to L1)
     - about 450 ps, including the fanout of 12 tag bits to every entry on
       two ports, the compare and the class qualifier
   * - macro read (R2 to R3)
     - 218 ps clock-to-output, 240 ps with its 10% derate (estimate), leaving
       about 600 ps for the bypass mux, the lane wire and the output mux
       (estimate)
   * - macro write (R1)
     - the write mux and the lane wire to the macro pins, against a setup of
       50 ps, 55 ps derated, and a hold of 50 ps, also 55 ps derated
       (estimates). The register files' timing checks take the same 10%
       derate as their arcs
   * - host ports
     - 330 ps outside, so 943 - 330 - 30 - 25 = about 560 ps inside for an
       input and 583 ps for an output, counted from the mean clock arrival
   * - CHI ports
     - 470 ps outside, so about 420 ps inside for an input and 443 ps for an
       output
   * - AHB ports
     - 2.0 ns outside on the 4.0 ns ``cfg_clk``, so about 1.95 ns inside
   * - crossings between ``cfg_clk`` and ``core_clk``
     - 943 ps, with the clock latency ignored
   * - insertion and skew of ``core_clk`` at SS
     - 300 ps and 60 ps at freeze, at most 350 ps and 80 ps after the ECO
   * - SLVT share of cells
     - at most 30% at freeze, which leaves room under the 35% cap for the
       ECO's repair

Every port has its register at the edge of the block (I0 or R0 inbound, E or
R3 outbound). Port budgets count from the mean clock arrival at the port
registers, so the port registers' spread about that mean counts against each
port's budget.

Sizing
------

``TRACKER_ENTRIES`` is the parameter that moves the size most. It is planned
at 128 and accepted from 96 to 128. The CAM, the entry state, the tail flags,
the generations and the returned-ID fields scale with it. The macros, the
index width and the ID width do not.

An entry is held for one round trip to a home. With one allocation per
cycle, the tracker sustains full rate for a round trip of up to
``TRACKER_ENTRIES`` cycles, 128 at the planned size and 96 at the smallest.
The workload mix allocates 1.5 entries per cycle (host reads, fabric reads and
host snoops at about 0.5 per cycle each), which covers a round trip of
128 / 1.5 = 85 cycles. The reservations must keep 2P + RH + RS at most
``TRACKER_ENTRIES`` - 2 at any size.

The first synthesis is made at full size (``TRACKER_ENTRIES`` = 128, 25 scan
chains). Its figures go into the table below, and the outline, the band
heights and the chain lengths are then recomputed from them.

.. list-table:: First synthesis at TRACKER_ENTRIES = 128 (run synth_first)
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - cells
     - cell area (um2)
     - flops
   * - ``ptb_host_ingress``
     - 11,861
     - 1,730
     - 2,831
   * - ``ptb_chi_ingress``
     - 10,118
     - 1,486
     - 2,463
   * - ``ptb_opcode_map`` (two)
     - 3,166
     - 393
     - 512
   * - ``ptb_tracker`` (with two macros)
     - 123,638
     - 15,471
     - 13,166
   * - ``ptb_line_buffer`` (with nine macros)
     - 3,488
     - 2,891
     - 577
   * - ``ptb_datapath``
     - 1,420
     - 124
     - 1
   * - ``ptb_arbiter``
     - 20,519
     - 2,911
     - 4,939
   * - ``ptb_cfg`` and reset synchronizers
     - 1,082
     - 148
     - 246
   * - total, hierarchical pass
     - 175,292
     - 25,155
     - 24,735
   * - total, flat netlist (clock gates inferred)
     - 169,519
     - 24,421
     - 24,736

Unit figures come from a synthesis pass that keeps the top-level units apart
and infers no clock gates. The flat netlist, with 552 inferred clock gates,
holds 152,234 logic cells by the count of the sign-off size check (buffers and
ties aside), 17,272 buffers and 3,027 um2 of macros. That is three times the
planned 50,000 cells, and 1.5 % over the size check's ceiling of 150,000.
About 71,000 of the tracker's cells are its 128 entries (577 each), and most
of the rest are the eight 128-way pickers, the index lookups and the
allocation logic that scale with the entry count.

The parameter is therefore set to its smallest accepted value,
``TRACKER_ENTRIES`` = 96, which comes nearest 50,000 cells. Synthesized at 96
entries (run synth_96, after the picks were registered), the block has 133,718
cells, of which 119,732 are logic cells by the size check's count, and 19,179
flops. Preparing the allocation a cycle ahead then added registers and
searches (run place_pipelined): 143,956 cells, 128,910 logic cells and 19,623
flops, 2.6 times the planned 50,000. It is recorded as such: no function is
cut and nothing is added to reach a size. The outline at 50% utilization is
181.5 x 254.1 um, and 24 core_clk chains of at most 1,000 flops hold the
19,532 core_clk scan flops. With 96 entries and the workload's 1.5 allocations
per cycle, the tracker covers a round trip of 64 cycles at full rate.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the content of ``rtl/`` in commit 39bdfd6 (tree
7cd27247), with ``TRACKER_ENTRIES`` = 96. That is the RTL of 91b2693 with
the copy-back check's wait for its buffered answer (bench run
``snoop_order``). From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, and its commit message and run
record name that reason. The figures below come from the synthesis and
floorplan of that commit in a clean-clone CI run.

=============================================  ===========================
item                                           value
=============================================  ===========================
``TRACKER_ENTRIES``                            96
cells after synthesis                          158,372 (143,036 logic cells,
                                               the rest buffers and ties,
                                               and 11 macros)
cell area after synthesis                      22,503 um2
flops                                          22,038
die, width x height                            189.540 x 265.410 um
die area                                       50,306 um2
core, from (2.16, 2.16) to (187.38, 263.25)    185.220 x 261.090 um,
                                               48,359 um2
starting utilization                           50%, with the scan flops and
                                               macros counted
=============================================  ===========================

The specification's limits take the freeze outline as a goal (die area at
most 50,306 um2), so the outline, the macro places and the pin sides stay
fixed from here on. Congestion must be solved inside this outline.

The planned size is corrected to the frozen synthesis as well. The 50,000
cells of the first plan were an estimate made before any RTL existed, from a
tracker of the planned size and pickers of a few levels. The frozen netlist
holds 143,036 logic cells by the size check's count at ``TRACKER_ENTRIES`` =
96, most of them in the 96 entries and the 96-way picks, reads and searches
of the tracker (see above). The planned size is therefore 150,000 cells, and
the size check allows 1.5 times that.

The outline follows the synthesized area of this netlist, so it is larger
than the 181.5 x 254.1 um of the synthesis before the tracker's last
changes. The layouts recorded so far (runs clean_8023950 and
route_routability) were made from the RTL of 91b2693, whose outline was
189.486 x 265.410 um. Note that the netlist does not yet route at this
outline. The remaining global-route overflow lies inside the tracker, where
its 96 entries meet the 96-way picks, reads and searches (run
tracker_band). A bank structure of the entries with a two-level pick
(Tracker entry banks) would remove most of that wire. It changes the order
in which waiting entries are served, so it is planned and reviewed before
it can be made under the rule above. Its allocation searches, which keep
every allocated index, are built.

Kit update
----------

After the frozen design is signed off, the kit owner releases an update. It
bans every fractional-drive cell (xp33 and xp67) in all three Vts, and the
SLVT full-adder and majority cells (``FAx1``, ``MAJIxp5``, ``MAJx2`` and
``MAJx3``). It raises wire capacitance per unit length by 8% on M1 to M3 and
by 5% on M4 to M7, in both the extraction rules and the layer RC.

The update is applied by script at build time to a copy of the installed
platform under ``build/``, and the installed kit is never changed. You run
it with ``make kit-update``.

The update is taken as an ECO on the frozen routed database. The frozen RTL
and scripts stay as they are, so ``make`` still rebuilds the frozen database.
The ECO script works on that database with the updated copy of the kit. It
counts and replaces every banned instance with a cell of the same function at
the nearest allowed drive or Vt, extracts the parasitics with the new rules,
and repairs setup, hold, slew and capacitance by resizing and buffering. The
floorplan, the macros, the pins and the clock targets are kept. The stock
ASAP7 configuration already keeps fractional-drive cells out of synthesis.
Whether any remain in the frozen netlist depends on the flow's own dont-use
list, and the ECO counts them either way.

Two results are required. No instance of a banned cell remains, and every
target of this specification is met under the new capacitance, the insertion
and skew caps included. The ECO has its own sign-off configuration,
``signoff/ptb_eco.toml``, with the same limits and a ``[frozen]`` table that
compares the result with the frozen database.

Verification
------------

The specification (this plan and the Yenisei-PTB interface) and a Python
reference model come before the RTL. The model (``model/ptb_model.py``) keeps
an independent program-order model of memory at byte level and reports, for
every byte, the transaction that supplied it. Its own tests are in
``model/test_ptb_model.py`` and run with ``make pytest``.

Two small Murphi models check the protocol before the tracker RTL is written.
``make model`` runs them with Rumur, whose C output is compiled with ``-O2
-mcx16``, outside CI.

``model/ptb_messages.m``
  The messages, at the smallest size at which requests collide: two entries,
  one line of host memory and one of device memory, requests from both sides
  and one host snoop. A message that a state does not expect is an error.

``model/ptb_pipeline.m``
  The tracker pipeline, cycle by cycle, with its tables and only the stalls
  and bypasses that this plan states.

Both check ownership, data, order and deadlock. Each must finish within five
minutes. One that does not is cut down, and what it then leaves out is added
to this section. Each counterexample becomes a case of the ``review`` run.

The self-checking testbench (``tb/ptb_tb.sv``) is written from the
specification and keeps its own program-order model of memory at byte level.
It has twelve runs. A thirteenth, ``snoop_order``, sweeps the order of
buffered snoop answers over 1,204 cases, and ``backpressure`` runs 322 of
them (Yenisei-PTB testbench).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it shows
   * - ``workload``
     - host reads, fabric reads and dataless host snoops at about 0.5 per
       cycle each, plus some writes, at full rate. It prints the header rates
       each way, the buffer write and read rates over a measured window, and
       the cycle count. It also gives the activity for power.
   * - ``latency``
     - uncontended single requests. It prints the worst header latency and
       the worst read-data latency, and is the only run that does.
   * - ``ledger``
     - the four-byte ledger of the reference document "CPU Load-Store Queue
       Interview: Forwarding, Disambiguation, and Replay", section "Forward
       from the youngest older writer for each byte", as fabric partial
       writes 10 and 20, read 30 and the younger write 40 (A, B, X, Y from
       providers 10, 10, 20, 20), its follow-up with write 20 moved to 104
       (A, B, C, D from 10), and the negative case of section "Separate
       unknown address from unavailable data"
   * - ``stale``
     - a late response after entry reuse (reference section "Examine
       capacity, wraparound and stale responses") is dropped and counted, and
       the new transaction completes with its own data
   * - ``reset_core``
     - ``core_rst_n`` alone in mid-traffic at 20 ns, link re-activation, and
       an AHB and a link access in the first cycle after
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone in mid-traffic and in mid AHB access at 20 ns,
       and an access in the first cycle after
   * - ``reset_both``
     - both resets together at 20 ns from a random start state, and a core
       reset in each cycle of an AHB crossing
   * - ``backpressure``
     - the order of buffered snoop answers behind ``host_tx_rsp`` stalls
       (322 cases), then random ready deassertion on every outbound channel
       and slow credit return, with every credit accounted for
   * - ``full``
     - more outstanding requests than entries with slow partners, reserved
       entries and aligned FREQ pairs, and forward progress of every class
   * - ``pairs``
     - 128-byte fabric reads and writes whose two lines return out of order
   * - ``tables``
     - AHB writes to both opcode tables and to registers during traffic
   * - ``review``
     - the cases of the design review (Yenisei-PTB design review)

The sign-off limits hold the workload's four rates at 0.98 per cycle or more,
the header latency at 7 cycles or less and the read-data latency at 5 or
less.

You run the checks with these commands.

==============================================  ================================
command                                         what it runs
==============================================  ================================
``make ci``                                     the model tests, the lock,
                                                ``design.json`` and the bench,
                                                the flow through global
                                                placement, the early sign-off
                                                run and the floorplan check
``signoff run signoff/ptb.toml``                every check of the frozen
                                                design, coverage and mutants
                                                included
``signoff run signoff/ptb_eco.toml``            every check of the ECO on the
                                                updated kit
``make signoff``                                rebuilds every database from a
                                                clean checkout, the ECO
                                                included, routing past the
                                                gate of detailed routing, and
                                                runs both and the own checks
==============================================  ================================

Coverage and mutants are judged by the sign-off command over all twelve runs.
CI runs both, beside the flow through placement.

The project's own scripts cover the rest, and ``make signoff`` runs them
after the sign-off command.

==========================  ====================================================
command                     what it checks
==========================  ====================================================
``make check-layout``       ``core_clk`` insertion and skew at SS over every
                            register and register-file clock pin (350 ps and
                            80 ps), the SLVT share (35%), the banned cells of the
                            kit update (none) and any clock-path slew limit that
                            a mode SDC sets, on the final database
``make check-scan``         six patterns shifted through every chain of the final
                            netlist, each chain's length and polarity against the
                            stitcher's report (Verilator, kit cells generated from
                            Liberty)
``make check-xprop``        26 control outputs known for 600 cycles after both
                            resets, in Icarus with four-state cell models, on the
                            synthesized netlist
``make check-floorplan``    start utilization, keep-outs, pin sides, macro
                            orientation, chains and routing layers, on the placed
                            database
``make check-route-gate``   the gate of detailed routing on the global route's
                            figures: no overflow, and setup at SS on the routed
                            estimate no worse than -50 ps
``make check-eco``          the layout check, the scan shift and the four-state
                            run on the ECO layout
==========================  ====================================================

Each has a target that feeds it bad inputs (``check-layout-cases``,
``check-sim-cases``, ``check-route-gate-cases``, and the turned macro of
``check-floorplan``), all of which it must refuse. The block is flat, so no timing across a hierarchy is needed. What does not
yet pass stands in ``signoff/pending`` with its figure. The results of each run
are kept in ``runs/``, and none is recorded in this plan.
