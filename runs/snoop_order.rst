Order of buffered snoop answers
===============================

When host snoops find a fabric WriteBackFull that has had its DBIDResp and
not yet its GO_WritePull, the bridge answers them from the line buffer, and
the interface requires their answers to leave ``host_tx_rsp`` in arrival
order (Yenisei-PTB interface, section Ordering, host snoop and fabric
copy-back). A reading of the RTL of 91b2693 found that only timing kept
that order. The copy-back check answered the snoops one at a time, about
six cycles apart, and took the next snoop as soon as it was idle. The snoop
answer picker serves waiting answers round robin by entry, from the entry
after the last one it committed, so two answers of one line that wait
together leave in entry order.

The new bench run ``snoop_order`` builds that case: three snoops of a
buffered line beside snoops of other lines whose fabric answers reach the
picker just before the copy-back beat, with ``host_tx_rsp`` held not ready
for 0 to 20 cycles, starting 12 cycles before to 12 cycles after the beat,
in four layouts of the entries (2,100 cases). The bench's own check of
buffered answers reports the first one that leaves out of order.

On the RTL of 91b2693 (Verilator 5.046, one thread each)::

  [254] out host_tx_rsp vc 1 hdr 0x00000044        B, RspIHitI, while A is still unanswered
  [254] ERROR: host SnpInv UQID 0x002 line 0x0000404000 answered from the line
        buffer before the older host SnpData UQID 0x000 line 0x0000404000

=================================================  ==============  ==================
layout                                             failing cases   shortest stall
=================================================  ==============  ==================
0, the line's snoops in the lowest entries         20 of 525       16 cycles
1, a snoop of another line between them            60 of 525       11 cycles
2, the second in a lower entry than the first      60 of 525       11 cycles
3, as 2 with twelve more answers in a burst        525 of 525      none needed
=================================================  ==============  ==================

In the minimal case (layout 1, stall from two cycles before the beat, 11
cycles long) the picker sends three answers of other lines, fills the
three-deep output queue and holds a fourth. The check then gives the line's
first answer to entry 16 and, six cycles later, its second to entry 18.
When the held answer leaves, the next search starts after entry 17, the
last committed one, and finds 18 before 16.

Fix
---

The copy-back check now takes the next snoop from its queue only after the
answer that it last gave from the buffer has committed (one flop,
``check_answer_open``, and one 7-bit compare in ``rtl/ptb_tracker.sv``).
Only a snoop behind a buffered answer waits, and the check queue of 16
holds the snoops meanwhile.

=====================================  ================  ===============
figure                                 RTL of 91b2693    with the fix
=====================================  ================  ===============
``snoop_order``, all 2,100 cases       fails             passes (62 s)
``+order_layout=3``                    fails at [255]    passes (18 s)
``+order_layout=1 +order_offset=-2``   fails at [2465]   passes (1 s)
``backpressure`` (546 cases first)     fails at [255]    passes (22 s)
the eleven other runs                  pass              pass
header rate to the fabric (workload)   1.046             1.0453
header rate to the host (workload)     1.039             1.0407
buffer read rate (workload)            1.000             0.9997
=====================================  ================  ===============

The sign-off command allows the bench at most twelve runs of 40 s each, so
``snoop_order`` is not one of them. ``backpressure`` starts with the two
narrowed sweeps instead (546 cases), and sign-off's bench, coverage and
mutant checks see them there.

Not run: the full sweep inside the sign-off command, and a measure of how
long snoops behind a buffered answer wait under the workload mix.
