Register names for the RTL comparison
=====================================

The sign-off check ``rtl`` compares the final netlist with the RTL register
by register, and it pairs the registers by name. On a final database built
with ``flow/synth.tcl`` of commit 16e75bf, it found 678 registers of the RTL
and 473 of the netlist without a partner, and it failed. The check ``equiv``
(final against synthesized netlist) and the bench on both netlists passed,
so the failure pointed at names rather than at logic.

Cause
-----

Yosys renamed or removed registers in four ways.

1. The slang front end reads ten unpacked arrays of the tracker as memories:
   ``slot_valid``, ``slot_open``, ``slot_address``, ``slot_tag`` and
   ``slot_count`` of the write-combining window, the four ``group_*_low``
   arrays and ``occupancy_group``. In the coarse stage of ``synth``,
   ``memory_share`` joined their constant-address ports and ``opt_mem_widen``
   widened their words by 4 or 8. ``memory_map`` then named the flip-flops
   after the wide words. ``u_tracker.slot_tag[1]`` held the tags of slots 4
   to 7, and a name such as ``u_tracker.slot_address[0][65]`` has no
   counterpart in the RTL. The few names that did coincide, such as
   ``u_tracker.slot_tag[1][0]``, belong to another slot in the netlist than
   in the RTL.
2. ``memory_dff`` folded registers on the read side of other memories into
   their read ports: the skid read pointers of the seven out queues, the read
   pointers of the check queue, the merge queue and ``rwd_order``, and the
   read data of ``u_map_to_host``. ``memory_map`` rebuilt them with internal
   names, which the netlist shows as ``_266470_`` to ``_266491_`` (22
   flip-flops).
3. The FSM pass recoded ``u_tracker.check_state`` (three bits) into four
   bits under the same name. ``flow/config.mk`` asks for ``-nofsm``,
   but the script passes ``SYNTH_ARGS`` only to the per-unit area pass.
4. A register without reset that always loads the same value was replaced by
   that value, because its start is unknown. Six RTL registers went this way.

===================================  =================  ===========
register of the RTL                  loads              removed as
===================================  =================  ===========
follow_index[0]                      index ``| 1``      constant 1
u_arbiter.follow_address[0]          address ``| 1``    constant 1
u_tracker.beat_code[1]               code 2 or 3        constant 1
u_arbiter.u_out_chi_rsp.skid[0][2]   opcode bit 2       constant 1
u_arbiter.u_out_chi_rsp.skid[1][2]   opcode bit 2       constant 1
chi_tx_rsp_hdr[2]                    opcode bit 2       constant 1
===================================  =================  ===========

Both codes that the bridge sends on the CHI response channel (Comp, 0x04,
and DBIDResp, 0x06) set opcode bit 2.

Registers that synthesis merged, such as the odd bits of
``u_tracker.freq_region`` (equal to the even bits) and ``upper`` of the odd
tracker entries (equal to ``pair``), are paired by the check's own search
once the other registers are named correctly, so merging was left on.

Change
------

``flow/synth.tcl`` now maps the memories to flip-flops (``memory_collect``
and ``memory_map``) between the ``begin`` and ``coarse`` stages of ``synth``,
so every RTL word keeps its own name. It gives ``-nofsm`` to the main
``synth`` calls. Every flip-flop is given an initial value of 0
(``setundef -zero -init``) during ``synth``, and the initial values are
removed before clock gating, so a register that always loads 1 is kept. The
ABC script, clock gating, Vt choices and the ABC step inside ``synth`` are
unchanged.

Results
-------

Each synthesis is ``make synth`` from an empty synthesis folder. Commit
b42e181 only rewords comments of 8544271 and gives the same netlist, which
the last column shows. Each sign-off run reads the synthesized database as
the final netlist (``build/pnr/6_final.odb`` linked to ``1_synth.odb``) and
ran with ``--only rtl,equiv -j 2``. The first column is the exception, an
earlier run on the final database built with the script and RTL of 16e75bf.
Its netlist registers without a partner carry the same names as in the
synthesis of 16e75bf here.

=================================  ===================  ==================  ==================
rtl check                          16e75bf              162f0ad             b42e181
=================================  ===================  ==================  ==================
verdict                            FAIL, 3 of 6 items   FAIL, 4 of 6 items  PASS, 7 of 7 items
RTL registers without a partner    678                  6                   0
netlist registers without partner  473                  0                   0
outputs differing                  23 of 1653           1 of 1653           0 of 1653
registers differing                6867 of 22757        195 of 23475        0 of 23522
macro inputs differing             88 of 1606           0 of 1606           0 of 1606
points left to random cycles       not reached          not reached         12 of 72,595
=================================  ===================  ==================  ==================

The 195 registers and one output of the second column differ only through
the six registers of the table above, as the check notes. Their RTL values
are unknown until the first load and constant after it, so they are not a
logic difference. The check's lines for 16e75bf::

  FAIL  rtl          3 of 6 items passed, 873 s
        fail outputs: 23 of 1653 outputs differ from the RTL: ahb_hrdata[30], chi_tx_dat_hdr[1], chi_tx_dat_hdr[57], chi_tx_dat_hdr[58], chi_tx_dat_hdr[59] and 18 more
        fail registers: 6867 of 22757 registers' next states differ from the RTL: chi_tx_rsp_hdr[10], chi_tx_rsp_hdr[11], chi_tx_rsp_hdr[12], chi_tx_rsp_hdr[13], chi_tx_rsp_hdr[14] and 6862 more
        fail macros: 88 of 1606 macro inputs differ from the RTL: u_tracker.u_record_host.u_macro/raddr_in[0], u_tracker.u_record_host.u_macro/raddr_in[1], u_tracker.u_record_host.u_macro/raddr_in[2], u_tracker.u_record_host.u_macro/raddr_in[3], u_tracker.u_record_host.u_macro/raddr_in[4] and 83 more
        note: 678 registers of the RTL have no partner: u_arbiter.wait_host_record[2], u_arbiter.wait_host_record[1], u_arbiter.wait_host_record[0], u_arbiter.wait_fabric_record[2], u_arbiter.wait_fabric_record[1] and 673 more
        note: 473 registers of the final netlist have no partner: _266470_, _266471_, _266472_, _266473_, _266474_ and 468 more

For 162f0ad::

  FAIL  rtl          4 of 6 items passed, 443 s
        fail outputs: 1 of 1653 outputs differ from the RTL: chi_tx_rsp_hdr[2]
        fail registers: 195 of 23475 registers' next states differ from the RTL: u_arbiter.form_host_req_address[0], u_arbiter.form_host_req_cqid[0], u_tracker.entry_field[1002], u_tracker.entry_field[1025], u_tracker.entry_field[1048] and 190 more
        note: 6 registers of the RTL have no partner: follow_index[0], u_arbiter.follow_address[0], chi_tx_rsp_hdr[2], u_arbiter.u_out_chi_rsp.skid[0][2], u_arbiter.u_out_chi_rsp.skid[1][2] and 1 more
        note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

For b42e181::

  PASS  rtl          7 of 7 items passed, 828 s
        note: not a full proof: 12 of 72595 compare points rest on 20000 random cycles (u_tracker.occupancy_group[1][1], u_tracker.occupancy_group[1][2], u_tracker.occupancy_group[2][1] and 9 more)

  outputs    1653 of 1653 outputs proved equal to the RTL
  registers  23510 of 23522 registers' next states proved equal to the RTL
  clocks     22907 of 22907 registers' clocks and edges proved equal to the RTL
  resets     22907 of 22907 registers' resets and sets proved equal to the RTL
  macros     1606 of 1606 macro inputs proved equal to the RTL
  random     0 differences from the RTL in 64 random runs of 20000 cycles

``equiv`` passed 6 of 6 items in both runs, which here compares the
synthesized netlist with itself. On the netlist of b42e181 the size
check and ``gatesim`` (24 of 24 items, the bench from three random starts and
from all ones) passed as well, in a separate run.

Size, from ``synth_stat.txt`` of each synthesis (logic cells leave out
buffers and ties, and count the 11 macros):

==========================  ==========  ==========  ==========
figure                      16e75bf     162f0ad     b42e181
==========================  ==========  ==========  ==========
all cells                   147,819     148,064     149,355
logic cells                 135,011     135,185     135,106
buffers                     12,806      12,877      14,247
flip-flops                  22,790      22,765      22,772
clock gates                 561         561         561
area with macros (um2)      22,103.6    22,123.0    22,220.6
==========================  ==========  ==========  ==========

The size check on the netlist of b42e181 gave 135,095 logic cells (at most
150,000). Most of the added cells are buffers from the final ABC run, and the
area grew by 0.5%.

Constant output
---------------

``chi_tx_rsp_hdr[2]`` is now driven by its port register, so it is no longer
a constant output. The structure check on the netlist of b42e181 reports its
``[[allow]]`` entry as matching no finding. The other failures of that run
(25 ``scan_in`` and 25 ``scan_out`` ports) come from the synthesized netlist,
which has no scan chains yet. The entry must leave the constant-output list
in ``signoff/ptb.toml`` before sign-off. Note that the entry's reason
(bits that no fixed code sets) does not fit bit 2, which both codes set.

Not run
-------

Placement, routing and timing were not run on the new netlist, so the effect
of the extra buffers on slack is not known, and the rtl check has not seen a
placed and routed database of it. The crossings check was not run on it. The
per-unit area pass (``SYNTH_UNIT_REPORT=1``) was not run. ``SYNTH_ARGS``
still reaches only that pass, so the ABC step inside ``synth`` still runs in
the main pass although ``flow/config.mk`` asks for ``-noabc``.
