Yenisei-PTB interface
=====================

Yenisei-PTB (``ptb``) connects the transaction layer of the x8 host link
(CXL.cache and CXL.mem message classes) to the accelerator's CHI fabric. This
document gives what you see at the ports and in the registers: every port,
every header layout, the message flows, and the outcome wherever two requests
can meet on one address or one resource. The internal pipeline is described in
the plan.

Conventions
-----------

Every channel is a valid/ready pair. A message transfers on a rising edge of
``core_clk`` at which both ``valid`` and ``ready`` are high. An output's
``valid``, once high, stays high with its payload unchanged until the message
transfers. On top of that, each virtual channel (VC) is flow-controlled end
to end by credits. A sender may assert ``valid`` for a VC only while it holds
a credit for that VC, and spends the credit when the message transfers. The
receiver returns one credit with a one-cycle pulse on the VC's ``*_crd`` bit.
Several pulses in a row return several credits.

A line is 64 bytes. A line address is a 46-bit byte address shifted right by
6, so it is 40 bits wide. Data beats carry one whole line: ``data[8*b+7:8*b]``
is byte ``b`` of the line and ``be[b]`` enables it.

A transaction ID issued by the bridge (CHI TxnID of a request, DBID given to
the fabric, CXL CQID) is 12 bits, ``{generation[4:0], index[6:0]}``, where
``index`` is a tracker entry. Fields marked reserved are driven 0 by the
bridge and ignored on input.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============  =====  ====  ===================================================
port          dir    bits  function
============  =====  ====  ===================================================
core_clk      in     1     main clock, 943 ps
core_rst_n    in     1     reset of the core_clk domain, active low
cfg_clk       in     1     AHB-Lite clock, 4.0 ns, asynchronous to core_clk
cfg_rst_n     in     1     reset of the cfg_clk domain, active low
scan_en       in     1     scan shift enable, 0 in functional operation
scan_mode     in     1     test mode, bypasses the reset synchronizers
scan_in       in     25    chain inputs, 0 to 23 on core_clk, 24 on cfg_clk
scan_out      out    25    chain outputs, tied low until stitching
============  =====  ====  ===================================================

Host link (west edge)
~~~~~~~~~~~~~~~~~~~~~

====================  ======  =====  =========================================
port                  dir     bits   function
====================  ======  =====  =========================================
host_rx_req_valid     in      1      M2S Req and RwD headers
host_rx_req_ready     out     1
host_rx_req_vc        in      1      0 Req, 1 RwD
host_rx_req_hdr       in      80     request header
host_rx_req_crd       out     2      credit return per VC
host_rx_snp_*         in/out         H2D snoops: valid, ready, hdr[63:0],
                                     crd
host_rx_rsp_*         in/out         H2D responses: valid, ready,
                                     hdr[31:0], crd
host_rx_dat_valid     in      1      inbound data
host_rx_dat_ready     out     1
host_rx_dat_vc        in      1      0 RwD data, 1 H2D data
host_rx_dat_id        in      16     H2D data: CQID in [11:0], RwD data: 0
host_rx_dat_be        in      64
host_rx_dat_data      in      512
host_rx_dat_crd       out     2      credit return per VC
host_tx_req_*         out/in         D2H requests: valid, ready,
                                     hdr[79:0], crd
host_tx_rsp_*         out/in         vc 0 S2M NDR, vc 1 D2H Rsp: valid,
                                     ready, vc, hdr[31:0], crd[1:0]
host_tx_dat_*         out/in         vc 0 S2M DRS, vc 1 D2H Data: valid,
                                     ready, vc, id[15:0], be[63:0],
                                     data[511:0], crd[1:0]
host_link_active_req  out     1      link activation request
host_link_active_ack  in      1      link activation acknowledge
====================  ======  =====  =========================================

CHI fabric (east edge)
~~~~~~~~~~~~~~~~~~~~~~

===================  ======  ======================================================
port                 dir     function
===================  ======  ======================================================
chi_rx_req_*         in      requests from fabric RNs: valid, ready, hdr[111:0], crd
chi_rx_rsp_*         in      responses: valid, ready, hdr[55:0], crd
chi_rx_dat_*         in      data: valid, ready, hdr[63:0], be[63:0], data[511:0], crd
chi_tx_req_*         out     requests to the fabric's home: hdr[111:0]
chi_tx_rsp_*         out     responses to RNs: hdr[55:0]
chi_tx_snp_*         out     snoops: hdr[79:0]
chi_tx_dat_*         out     data: hdr[63:0], be[63:0], data[511:0]
chi_link_active_*    out/in  ``req`` out, ``ack`` in
===================  ======  ======================================================

Every CHI channel has one VC, so each ``crd`` is one bit.

AHB-Lite (south edge)
~~~~~~~~~~~~~~~~~~~~~

``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]`` and ``ahb_hready`` are inputs;
``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and ``ahb_hresp`` are outputs, all on
``cfg_clk``. Every access is treated as a 32-bit word access at
``haddr[11:2]``. The slave inserts wait states while an access crosses into
``core_clk`` and back.

Header layouts
--------------

Host link
~~~~~~~~~

=================  ==========  ==============================================
header             bits        field
=================  ==========  ==============================================
host_rx_req_hdr    [4:0]       opcode
                   [20:5]      tag, returned with the host's completion
                   [60:21]     line address
host_rx_snp_hdr    [4:0]       opcode
                   [16:5]      UQID
                   [56:17]     line address
host_rx_rsp_hdr    [4:0]       opcode
                   [16:5]      CQID
                   [28:17]     UQID (GO_WritePull)
                   [31:29]     GO state: 0 I, 1 S, 2 E, 3 M
host_tx_req_hdr    [4:0]       opcode
                   [16:5]      CQID
                   [56:17]     line address
host_tx_rsp_hdr    [4:0]       opcode
                   [20:5]      tag (vc 0) or UQID in [16:5] (vc 1)
host_tx_dat_id     [15:0]      vc 0: tag
                   [11:0]      vc 1: UQID
                   [15]        vc 1: bogus, the data must be ignored
=================  ==========  ==============================================

CHI fabric
~~~~~~~~~~

=================  ==========  ==============================================
header             bits        field
=================  ==========  ==============================================
chi_*_req_hdr      [6:0]       opcode
                   [18:7]      TxnID
                   [29:19]     SrcID
                   [40:30]     TgtID
                   [80:41]     line address
                   [81]        size: 0 is 64 bytes, 1 is 128 bytes
                   [82]        ExpCompAck
chi_*_rsp_hdr      [6:0]       opcode
                   [18:7]      TxnID
                   [29:19]     SrcID
                   [40:30]     TgtID
                   [52:41]     DBID
                   [55:53]     resp: 0 I, 1 SC, 2 UC, 3 UD
chi_tx_snp_hdr     [6:0]       opcode
                   [18:7]      TxnID
                   [29:19]     SrcID
                   [69:30]     line address
chi_*_dat_hdr      [6:0]       opcode
                   [18:7]      TxnID
                   [29:19]     SrcID
                   [40:30]     TgtID
                   [52:41]     DBID
                   [55:53]     resp: 0 I, 1 SC, 2 UC, 3 UD, 4 I_PD, 5 SC_PD
                   [56]        DataID: 0 lower line, 1 upper line of 128 bytes
=================  ==========  ==============================================

A 128-byte request names the lower line, whose line address is even.

Opcodes
-------

Inbound request and snoop opcodes index the two opcode tables (see
Registers). The table gives the outgoing opcode, so software can change a
translation. The flow that a message starts is fixed by its inbound opcode.

Host to fabric (table ``MAP_TO_FABRIC``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ==========  ======  ==========  ============  ====================
index  host name   port    flow        reset output  output name
=====  ==========  ======  ==========  ============  ====================
0x00   MemRd       req 0   host read   0x04          ReadNoSnp
0x01   MemRdData   req 0   host read   0x04          ReadNoSnp
0x08   MemWr       req 1   host write  0x1D          WriteNoSnpFull
0x09   MemWrPtl    req 1   host write  0x1C          WriteNoSnpPtl
0x10   SnpData     snp     snoop       0x03          SnpShared
0x11   SnpInv      snp     snoop       0x07          SnpUnique
0x12   SnpCur      snp     snoop       0x01          SnpOnce
=====  ==========  ======  ==========  ============  ====================

Each listed entry resets to its output opcode with the enable bit set (for
example 0x84 for MemRd). Every other index resets to 0 (disabled). A message
on the wrong port or VC for its opcode counts as unsupported.

Fabric to host (table ``MAP_TO_HOST``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ================  ============  ============  ================
index  CHI name          flow          reset output  D2H name
=====  ================  ============  ============  ================
0x00   ReadNoSnp         fabric read   0x01          RdCurr
0x01   ReadOnce          fabric read   0x01          RdCurr
0x02   ReadShared        fabric read   0x02          RdShared
0x03   ReadUnique        fabric read   0x03          RdOwn
0x08   WriteBackFull     copy-back     0x08          DirtyEvict
0x09   WriteNoSnpFull    fabric write  0x09          WrInv
0x0A   WriteNoSnpPtl     fabric write  0x0A          WOWrInvF
0x0B   WriteUniquePtl    fabric write  0x0A          WOWrInvF
=====  ================  ============  ============  ================

CHI opcodes of 0x20 and above are unsupported. Only WriteNoSnpPtl and
WriteUniquePtl carry a byte mask (the other writes must have every ``be`` bit
set).

Fixed codes
~~~~~~~~~~~

==========================  ======  ========================================
message                     code    use
==========================  ======  ========================================
host_rx_rsp GO              0x01    completion state of a D2H read
host_rx_rsp GO_WritePull    0x02    go ahead for D2H write data, with UQID
host_tx_rsp vc 0 Cmp        0x00    S2M NDR completion of a host write
host_tx_rsp vc 1 RspIHitI   0x04    snoop answered invalid, no data
host_tx_rsp vc 1 RspSHitSE  0x05    snoop answered shared, no data
host_tx_rsp vc 1 RspIFwdM   0x06    invalid, dirty data follows
host_tx_rsp vc 1 RspSFwdM   0x07    shared, dirty data follows
host_tx_dat vc 0 MemData    none    S2M DRS, one beat
chi rsp SnpResp             0x01    snoop answer without data
chi rsp CompAck             0x02    from an RN, frees a fabric read
chi rsp Comp                0x04    from the home, or to an RN for a write
chi rsp CompDBIDResp        0x05    from the home, Comp and DBIDResp
chi rsp DBIDResp            0x06    from the home, or to an RN for a write
chi dat SnpRespData         0x01    snoop answer with data (I_PD, SC_PD)
chi dat CopyBackWrData      0x02    write data of a copy-back
chi dat NonCopyBackWrData   0x03    write data of any other write
chi dat CompData            0x04    read data
==========================  ======  ========================================

A snoop answer maps to the host as follows: SnpResp I gives RspIHitI, SnpResp
SC gives RspSHitSE, SnpRespData I_PD gives RspIFwdM and SnpRespData SC_PD
gives RspSFwdM.

Message flows
-------------

The bridge's own CHI node ID and the home's node ID come from register
``NODE_ID``. Every CHI message that the bridge sends carries the bridge's ID as
SrcID.

Host read of device memory
  MemRd (tag) on host_rx_req allocates an entry *i*. The bridge sends
  ReadNoSnp with TxnID {g, i}, TgtID the home, ExpCompAck 0. The home returns
  CompData with TxnID {g, i}. The bridge sends MemData on host_tx_dat vc 0
  with the tag and every ``be`` bit set, and frees *i*.

Host write to device memory
  MemWr or MemWrPtl (tag) on host_rx_req vc 1 allocates entry *i*. For each
  such allocation, in order, the bridge returns one host_rx_dat vc 0 credit.
  The host sends the write's data beat on host_rx_dat vc 0 with that credit,
  and beats are taken in the order of their headers. The bridge sends
  WriteNoSnpFull or WriteNoSnpPtl (64 bytes, ExpCompAck 0) with TxnID {g, i}.
  The home answers DBIDResp and Comp, or CompDBIDResp, with TxnID {g, i}, its
  DBID and its SrcID. Once the beat is in and DBIDResp is in, the bridge sends
  NonCopyBackWrData with TxnID set to the home's DBID, TgtID set to the home's
  SrcID and the host's byte enables. Once Comp is in and the data has left, the
  bridge sends Cmp on host_tx_rsp vc 0 with the tag and frees *i*. The host's
  credits for RwD data start at zero after link activation.

Fabric read of host memory
  A read on chi_rx_req (TxnID T, SrcID S) allocates one entry, or an aligned
  pair 2k and 2k+1 for 128 bytes. The bridge sends the mapped D2H read on
  host_tx_req for each line, with CQID {g, i}, where g is the generation of
  that line's own entry *i*. The host answers GO (state) on host_rx_rsp and
  the line on host_rx_dat vc 1, in either order. Once both are in for a line,
  the bridge sends CompData to the RN: TxnID T, TgtID S,
  DBID {g, lower entry}, resp the GO state (I gives I, S gives SC, E gives
  UC, M gives UD), DataID the line of a pair, 0 for a 64-byte read. The two
  lines of a pair may leave in either order. With ExpCompAck set, the RN
  sends CompAck only after it has every CompData of its read. The CompAck
  carries TxnID {g, lower entry} and frees the entry or the pair. With
  ExpCompAck clear, the entry or pair is freed when its last CompData has
  left. The snoop hold of section Ordering lasts until that free.

Fabric write to host memory
  A write on chi_rx_req (TxnID T, SrcID S) allocates one entry or a pair. When
  it is the write's turn (see Ordering), the bridge sends DBIDResp to the RN
  with TxnID T, TgtID S, DBID {g, lower entry}. The RN sends its beat, or two
  beats with DataID, with TxnID set to that DBID. After its beats are in, the
  bridge sends the mapped D2H write for each line on host_tx_req with
  CQID {g, i}.
  The host answers GO_WritePull (CQID, UQID), and the bridge sends the line on
  host_tx_dat vc 1 with that UQID and the written bytes' ``be``. After the
  last line has left, the bridge sends Comp to the RN (TxnID T, TgtID S) and
  frees the entry or the pair.

Host snoop
  A snoop on host_rx_snp (UQID U) allocates an entry *i*. The bridge sends
  the mapped snoop on chi_tx_snp with TxnID {g, i}. The fabric answers
  SnpResp or SnpRespData with TxnID {g, i}. The bridge sends the matching D2H
  response on host_tx_rsp vc 1 with U and, with data, the line on host_tx_dat
  vc 1 with U and every ``be`` bit set, then frees *i*. The bridge passes the
  SnpRespData's byte enables on, and CHI sets all of them for SnpRespData.
  The response and its data may leave in either order.

Write combining
  A fabric write with a byte mask (WriteNoSnpPtl, WriteUniquePtl) of 64 bytes
  whose line address equals that of an open fabric write merges into it
  instead of going to the host on its own. Only 64-byte writes other than
  copy-backs open. A write is open from its allocation until its own beat and
  the beat of every write merged into it are in, or until any younger fabric
  request of the same partial tag allocates. At most eight writes are open at
  a time, and a ninth does not open.
  A merging write neither joins the chain of its tag nor closes the write it
  joins. A write is sent to the host only after it has closed, so a merge
  never joins a write that is being sent. Which writes merge depends on
  timing, so the number of D2H writes is not part of the specification, but
  memory contents and read data are.
  A merging write gets its own entry and DBIDResp, but only after every beat
  of the write it joins, and of each write merged before it, has been written.
  Its beat is written into the joined line under its byte mask, so the line
  holds the youngest write of each byte. The joined write goes to the host only
  after every merged beat is in, and Comp goes to each merged RN after the line
  has left. Only one merge is in flight at a time in the whole bridge.

Ordering
--------

Tracker entries belong to one of three classes: HREQ (host reads and writes),
FREQ (fabric reads and writes) and HSNP (host snoops). Each request carries a
12-bit partial tag, the XOR fold of its line address without bit 0::

    tag = line[12:1] ^ line[24:13] ^ line[36:25] ^ {9'b0, line[39:37]}

Both lines of an aligned pair therefore share one tag, so a 128-byte request
has one tag, and two 64-byte requests of one class to the two lines of a pair
wait on each other like requests to one line.

A class allocates its own reserved entries first, then shared ones, lowest
index first. A 128-byte request takes the lowest aligned free pair whose two
entries lie in its own region or in the shared one. While a header waits at
the head of host_rx_req or host_rx_snp, which free shared entry or pair a
fabric request takes is free. When both lookup ports want the same shared
entry, the host port takes it. A request that finds no entry waits at the
head of its input queue, keeping its credit, and the requests behind it on
that queue wait too. A 128-byte request whose line address is odd is
unsupported.

Same class, same line
  An HREQ waits until every older HREQ with the same partial tag has
  completed, and likewise for FREQ, unless it merges. Requests of one class
  and one line therefore complete in arrival order, reads included. A false
  partial-tag match only delays a request. "Older" means earlier on the same
  lookup port. The bridge keeps one input queue for both VCs of host_rx_req,
  so HREQ requests reach the lookup port in the order in which they arrive.

Host request and fabric request
  HREQ addresses device memory and FREQ addresses host memory, so the two
  never wait on each other, whatever their tags. The order between them is
  free.

Host snoop and fabric read
  A snoop to a line with a fabric read whose GO has arrived and whose
  CompAck has not is held until that CompAck, then sent. A snoop to a line
  with a fabric read without a GO is sent at once (the host orders its snoop
  against its own GO). For a 128-byte read only the GO of the snooped line
  counts, so a snoop of one line never waits for the other line's GO. The
  bridge matches snoops and reads by partial tag for this rule, so a false
  match can hold a snoop until that read's CompAck. A snoop never waits
  behind a request.

Host snoop and fabric copy-back
  A snoop to a line that has a WriteBackFull which has had its DBIDResp and
  not yet its GO_WritePull for that line is answered by the bridge alone,
  because the line buffer holds the only current copy. The snoop waits for the
  copy-back's beat, then the bridge sends RspIFwdM with the buffered line on
  host_tx_dat vc 1, and no snoop goes to the fabric. The copy-back's later D2H
  data is sent with bogus set. The bridge compares full line addresses for
  this rule. A copy-back beat with resp I (the RN gave its data to a snoop
  first) is sent to the host with bogus set. Three further rules keep the
  buffered line from answering wrongly:

  * A copy-back's DBIDResp is held while a snoop of its line is on its way to
    the fabric or at it (held, queued for chi_tx_snp or sent, and not yet
    answered). Otherwise the RN can copy back first and answer the snoop
    invalid, and the host reads old memory. The bridge matches snoops and
    copy-backs by partial tag for this rule, and a held DBIDResp also waits
    for the other snoops that have met a copy-back without its DBIDResp, so
    a false match or a conflict on another line only delays it.
  * A snoop that meets a copy-back whose beat came with resp I is answered
    RspIHitI without data, because the buffered line is not valid.
  * After the buffered line has answered one snoop with RspIFwdM, later snoops
    of that line are answered RspIHitI without data until the copy-back
    completes, because the host may have written the line since. Snoops
    waiting for one copy-back's beat are answered in arrival order, and their
    responses leave on host_tx_rsp in that order, so the first of them gets
    the line.

  Snoops that meet a buffered copy-back wait for their turn in a queue of 16.
  While 14 or more wait there, new snoops stay in the host_rx_snp input queue.

Host link requirement
  The host must not let a snoop pass a GO of the same line on its way to the
  bridge: a snoop that the host sends after a GO arrives after it. The snoop
  rule above depends on this. A snoop and a GO of its line that transfer at
  the same edge count as the GO first. When the GO_WritePull of a copy-back's
  line arrives after a snoop of that line and before that snoop's answer,
  either outcome is allowed: the bridge answers the snoop alone and sends the
  pull data with bogus set, or it sends the snoop to the fabric and the pull
  data is valid.

Stale responses
  A response or data beat whose generation differs from its entry's, or which
  its entry does not expect, is dropped and counted in ``STALE_COUNT``, and
  its credit is returned. An entry's generation advances by one when it is
  freed, so a late response cannot complete a reused entry unless the entry
  has been freed 32 times since (the link partners must not hold a response
  that long). A response or data beat whose opcode is not in the table of
  fixed codes counts in ``ERROR_COUNT`` only, whatever its ID.

Opcode tables
  A request in stage I1 in the cycle in which an AHB write changes its table
  entry uses either the old or the new entry, never a mix. The order is free.
  Change the MemWr and MemWrPtl entries only while no host write is in
  flight, and send no host write that the table drops, because a dropped
  write gets no RwD data credit.

Shared resources
  Responses and snoops never wait behind requests on any output channel.
  Cmp and snoop responses share host_tx_rsp. When both wait, the bridge sends
  them in turn, so while a Cmp waits with a vc 0 credit, at most four snoop
  responses leave on vc 1 before some Cmp does (the three already queued for
  the port and one more).
  When messages of several entries wait for one output channel, they may
  leave in any order that the rules of this section allow.
  The line buffer takes at most one beat in and one beat out per cycle; the
  order between the two inbound data channels is free.

Credits and link activation
---------------------------

Software opens both links. After every core reset, the one at power-on
included, ``*_link_active_req`` is 0 and stays 0 until you set ``ENABLE`` in
``LINK_CONTROL``. From then on, the bridge waits on each side until the
partner's ``ack`` is 0, then raises ``req``. Every port on that side stays
closed (``ready`` low, no credit returned, every ``*_tx_*_crd`` pulse
ignored) until the partner raises ``ack``. By raising ``ack`` the partner
states that it has dropped every message in flight toward the bridge,
forgotten every credit that the bridge granted it, will return no credit for
a message that the bridge sent before the reset, and that every transaction
that the bridge started before the reset has finished or been cancelled at its
target with all its responses discarded. In the cycle after ``ack`` is first
seen high, each outbound credit counter loads its value from ``CRD_HOST`` or
``CRD_CHI`` and the bridge returns its inbound credits, one pulse per cycle
on each VC:

==================  =======
inbound VC          credits
==================  =======
host_rx_req vc 0    8
host_rx_req vc 1    8
host_rx_snp         8
host_rx_rsp         8
host_rx_dat vc 0    0, then one per host write allocated
host_rx_dat vc 1    8
chi_rx_req          8
chi_rx_rsp          8
chi_rx_dat          8
==================  =======

An inbound credit is returned when its message has left the bridge's input
queue (for data, when the beat has been written into the line buffer).

After a core reset, bring the links up in this order:

1. Wait until the core has left reset. The first access that completes with
   OKAY shows this.
2. Write the opcode table entries and the ``RESERVE``, ``NODE_ID``,
   ``CRD_HOST`` and ``CRD_CHI`` registers that you use with other than their
   reset values.
3. Write 1 to ``ENABLE``.
4. If you must know when traffic can start, read ``LINK_STATUS`` until both
   links show open.

AHB-Lite accesses are performed one at a time in bus order, so every write of
step 2 has taken effect before ``ENABLE`` is set, and the first message on
either link is translated with the loaded tables. A credit register written
after ``ENABLE`` reaches the counters only if the write is performed before
they load, which depends on when the partner acknowledges, so write the credit
registers first.

``ENABLE`` is cleared only by ``core_rst_n``. A write of 0 has no effect, so an
open link stays open until the next core reset.

Registers
---------

Registers live in the ``core_clk`` domain and reset with ``core_rst_n``. An
AHB access reaches them through a toggle handshake with ``cfg_clk``. An access
to an address not listed reads 0 and writes nothing, with an OKAY response.

==========  ==============  ====  ==========  ========================================
address     name            type  reset       fields
==========  ==============  ====  ==========  ========================================
0x000       ID              RO    0x50544201  block identifier
0x004       LINK_STATUS     RO    0           [0] host link open, [1] CHI open
0x008       RESERVE         RW    0x00080408  [5:0] HREQ entries, [12:8] FREQ pairs (0
                                              reads and acts as 1), [21:16] HSNP
                                              entries
0x00C       NODE_ID         RW    0x00020001  [10:0] bridge node, [26:16] home
0x010       CRD_HOST        RW    0x01084210  outbound credits, 5 bits each: req, rsp
                                              vc 0, rsp vc 1, dat vc 0, dat vc 1 (16
                                              each)
0x014       CRD_CHI         RW    0x00084210  req, rsp, snp, dat (16 each)
0x018       STALE_COUNT     RO    0           [15:0] stale responses dropped, holds at
                                              0xFFFF; a write clears it
0x01C       ERROR_COUNT     RO    0           [15:0] unsupported messages dropped,
                                              holds at 0xFFFF; a write clears it
0x020       OCCUPANCY       RO    0           [7:0] live tracker entries
0x024       LINK_CONTROL    RW1S  0           [0] ``ENABLE``, link activation
                                              allowed
0x100+4n    MAP_TO_FABRIC   RW    see tables  [6:0] output opcode, [7] enable
0x180+4n    MAP_TO_HOST     RW    see tables  [4:0] output opcode, [7] enable
==========  ==============  ====  ==========  ========================================

Bits outside the listed fields read 0 and ignore writes.

Reserved entries are fixed indices. FREQ owns entries 0 to 2P-1 as P
aligned pairs, HREQ owns the next RH entries and HSNP the next RS, and every
other entry is shared. A class allocates from its own entries and the shared
ones, so a 128-byte fabric request always finds a pair once its own pairs are
free. A change of ``RESERVE`` applies to later allocations. Software must keep
2P + RH + RS at most ``TRACKER_ENTRIES`` minus 2.

A message whose table entry is disabled, or whose opcode is not listed above,
is dropped with its credit returned, allocates nothing and counts in
``ERROR_COUNT``. The outbound credit registers take effect at the next link
activation.

A write of 1 to a bit of type RW1S sets it, and a write of 0 leaves it
unchanged. ``ENABLE`` reads back its value.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain, so a domain leaves reset on the second rising edge of its
clock after its reset input rises. The first access, transfer or credit after
a reset can come in the cycle after that edge. A core reset takes effect at
the first ``core_clk`` edge after ``core_rst_n`` falls, so a transfer or a
credit pulse at that edge belongs to the time before the reset. Each reset
must stay low for at least 20 ns with both clocks running, so that the other
domain sees it (three ``cfg_clk`` edges, with margin for one more
synchronizer cycle).

``core_rst_n`` alone clears the tracker, the queues, the generations and the
registers, ``ENABLE`` included, and closes both links. They stay closed until
you set ``ENABLE`` again (section Credits and link activation). An AHB access
that finds the core in reset waits up to four ``cfg_clk`` cycles for the reset
to end. If the core is still in reset then, the access completes with an ERROR
response and changes nothing, and it is never performed later. An access that
the core had performed before its reset is not performed again.

``cfg_rst_n`` alone returns the AHB slave to idle with ``ahb_hreadyout`` high
and clears its request toggle. The core keeps running, its registers keep
their values and the links stay as they are. The core performs an access only
while both domains are out of reset, so an access cut by a ``cfg_rst_n`` is
either performed once or not at all, and no access is replayed when the two
resets overlap.

While the logic behind a port is in reset, the port accepts no transfer and
returns no credit.

======================  ==========  =========  ===============================
reset                   ``ENABLE``  links      what you do afterwards
======================  ==========  =========  ===============================
``core_rst_n`` alone    0           closed     reload the tables and
                                               registers, then set ``ENABLE``
both, as at power-on    0           closed     as for ``core_rst_n`` alone
``cfg_rst_n`` alone     unchanged   unchanged  nothing
======================  ==========  =========  ===============================

Figures
-------

Latency is counted in ``core_clk`` cycles from the edge at which a message
transfers in to the edge at which its result transfers out, with no
contention and every credit available. A translated request or snoop header
leaves at most 7 cycles after it arrives. The first data beat of a read
response leaves at most 5 cycles after the last message that it needs has
arrived. For MemData on host_tx_dat that message is the home's CompData, and
for CompData on chi_tx_dat it is the later of the line's GO and H2D data, or
both when they transfer at the same edge.

Throughput is one header per cycle each way and one beat per cycle into and
out of the line buffer. The header rate toward the fabric counts messages on
chi_tx_req, chi_tx_rsp and chi_tx_snp; toward the host, on host_tx_req and
host_tx_rsp.
