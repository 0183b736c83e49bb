Tracker entry banks
===================

This document plans a change of the frozen RTL. Of it, the pickers (section
Pickers), the allocation searches (section Allocation), the bank encodes and
counts of L2 (section Lookup and L2), and the bank copies of the completion
indices, the link values and six of the strobe indices (section Reads and
broadcasts) are built so far. The global route of the frozen netlist
overflows in one band that is the tracker's own wiring (runs
route_routability and tracker_band), which is the report that the change
answers under the freeze rule (Yenisei-PTB plan, section RTL freeze). Its
review findings are 24 to 27 of the design review.

The tracker's entries are split into four banks of consecutive indices. Each
picker searches each bank separately and holds one pick per bank, and the
choice among the four held picks is made in the cycle in which the pick is
offered. The allocation searches run in each bank, and the lowest bank that
finds an entry supplies the candidate. A read of an entry by index becomes a
24:1 read inside a bank followed by a choice among four banks. The entries of
one bank then connect mostly to the searches and reads of that bank, and no
flag of all 96 entries has to converge on one point. That convergence is the
wire that the global router cannot fit in the tracker's band (run
tracker_band).

The change leaves ``ptb_tracker_entry``, the pipeline stages, the ID format,
the write-combining window and the choice of entry at allocation as they are.
It changes the order in which entries that wait for the same output channel
are served. The answers of one buffered line keep their order through the
copy-back check's own wait (section Order of snoop answers).

Banks and indices
-----------------

The bank size is

    ``BANK_ENTRIES`` = 2 x ceil(``TRACKER_ENTRIES`` / 8)

which is 24 at the frozen size of 96 and 32 at 128. Entry *i* lies in bank
*i* / ``BANK_ENTRIES``. The entry index stays 7 bits, and the bank is not a
field of it. At 96 entries the banks are:

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - bank
     - entries
     - groups of eight (``index[6:3]``)
     - tag copy (``s1_host_tag_copy``, ``s1_fabric_tag_copy``)
   * - 0
     - 0 to 23
     - 0, 1, 2
     - 0
   * - 1
     - 24 to 47
     - 3, 4, 5
     - 1
   * - 2
     - 48 to 71
     - 6, 7, 8
     - 2
   * - 3
     - 72 to 95
     - 9, 10, 11
     - 3

The four tag copies become the bank copies. Entry *i* takes copy
*i* / ``BANK_ENTRIES``, which at 96 and 128 is the copy that it takes today
(*i* x ``TAG_COPIES`` / ``TRACKER_ENTRIES``). At a size that is not a multiple
of 32 the two differ (at 100 the banks hold 26 entries and the copies 25), and
the copy must follow the bank. The last bank is short at such sizes (entries
78 to 99 at 100), and the indices from ``TRACKER_ENTRIES`` up to 127 belong to
no bank. The groups of eight used by the response and message-left copies
lie inside one bank at 96 and 128 and straddle two banks at other sizes,
which costs wire but not function.

Reservations and pairs
----------------------

The regions of ``RESERVE`` stay fixed index ranges and do not follow the
banks. FREQ owns entries 0 to 2P-1, HREQ the next RH and HSNP the next RS, and
the rest are shared. The region masks are already one flop per entry, and
each bank reads its 24 bits of them. A region boundary can fall anywhere
inside a bank. The FREQ boundary 2P is even, and the HREQ and HSNP boundaries
can be odd. At the reset value of ``RESERVE`` (P = 4, RH = 8, RS = 8) FREQ
holds entries 0 to 7, HREQ 8 to 15 and HSNP 16 to 23. All reserved entries
then lie in bank 0, and banks 1 to 3 are shared. With the largest FREQ
reservation (P = 31) the FREQ pairs take entries 0 to 61 in banks 0, 1 and 2.

``BANK_ENTRIES`` is even and each bank starts at an even index, so both
entries of an aligned pair (2k and 2k+1) always lie in one bank. The partner
signals of an entry (``partner_gen``, ``partner_data_in``,
``partner_out_sent``, ``partner_left``, ``partner_lock_busy``) and the pair
expansions (``with_upper``, ``to_lower``) stay inside a bank, and the pair
search is made per bank.

Pickers
-------

Each of the eight pickers (re-issue of snoops and of requests, host issue,
DBIDResp and Comp, snoop answer, Cmp, and the two data pickers) has two
levels. The bank level is today's picker restricted to the entries of one
bank, with a held pick for that bank. The top level chooses one of the four
held picks and offers it.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - level
     - what it does
     - cycle
   * - bank search
     - Searches the bank's wants, without the entries that are skipped
       (commit not yet applied) and without the bank's held entry. It takes
       the lowest wanting entry above ``bank_last``, or else the lowest
       wanting entry of the bank.
     - t, the cycle in which the want is first seen or the bank's pick
       commits or is dropped
   * - bank pick
     - The search result is registered in ``bank_index`` with
       ``bank_held``, when the bank loads.
     - edge at the end of t
   * - choice among banks
     - Takes the first bank after ``last_bank`` (in the order
       ``last_bank`` + 1, + 2, + 3, + 4, modulo 4) whose ``bank_held`` is set.
       The inputs are flops, and the chosen index is known early in the
       cycle, as today's held index is.
     - t+1, the offer cycle
   * - commit
     - The arbiter's commit advances only the chosen bank, which loads its
       next pick, and ``last_bank`` takes the chosen bank.
     - edge at the end of t+1

A want that is seen in cycle t is offered in cycle t+1, as today. The two
levels add no cycle. The registers of one picker are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - register
     - bits
     - reset
     - loads
   * - ``bank_held[b]``
     - 1
     - 0
     - with the search's found flag, when bank *b* loads
   * - ``bank_index[b]``
     - 7
     - none
     - with the search result, when bank *b* loads
   * - ``bank_last[b]``
     - 7
     - highest index of bank *b* (23, 47, 71, 95)
     - with the search result, when bank *b* loads and the search found an
       entry, or with the index below its pick, when bank *b* drops its pick
       and the search found none
   * - ``last_bank``
     - 2
     - 3
     - with the chosen bank, on a commit

Bank *b* loads when its pick is no longer good or when it is advanced
(``advance`` and the choice of *b*). Its pick is good under the same rule as
today's held pick, evaluated separately for each bank:

* A sticky picker keeps its pick until it commits.
* The DBIDResp and Comp picker checks the want of its held entry
  (``want_dbid | want_comp``) through a 24:1 read in the bank.
* The write and snoop data set of the host data picker compares the snoop
  lock seen at the last edge (``lock_seen_entry`` and the lower entry of its
  pair) with each bank's held index and drops a pick that the lock
  withdraws.

A bank is ready when its pick is good and its channel is open. ``valid`` is set when the chosen bank is ready and
``open_common`` is set. ``held`` is the chosen bank's ``bank_held``, and
``index`` is the chosen bank's ``bank_index``. A closed channel holds back
all banks alike, and every bank keeps its pick meanwhile. When the chosen bank drops its pick,
nothing is offered in that cycle even if another bank is ready. The bank
reloads at the edge and offers in the next cycle, which is the one cycle that
today's picker also loses when it drops a pick. The choice looks only at
``bank_held`` and ``last_bank``, because the ready flags of the checked
pickers arrive through a read and would otherwise delay the index, the record
macro claim and the fields. Note that the choice can move to another bank
without a commit, when a bank nearer ``last_bank`` gains a pick. Nothing
outside the picker may therefore treat ``index`` as a pick that stays chosen.

The two data pickers (``ptb_data_picker``) have two sets. For the host data
picker the sets are MemData on ``host_tx_dat`` vc 0 (closed also while the
host record is forced) and write and snoop data on vc 1. For the
``chi_tx_dat`` picker they are CompData and NonCopyBackWrData, which are
always open, since neither reads the fabric record macro. The ready of
``chi_tx_dat``, which both of its sets share, is ``open_common``. It gates
only ``valid`` and takes no part in the searches.

Both sets follow one circular order over all entries. The banks only split
the search, and each bank holds one sticky pick of each set, the first
wanting entry of that set after the set's start. The picker offers the
held pick, of either set and any bank, that comes first after
``position``, the index of the last commit, among those whose channel is
open. Because the banks hold consecutive indices, this is the lowest bank
with an open pick above ``position``, or without one the lowest bank with
an open pick. A bank's search also looks for an entry that comes before its
held pick, which starts to want after the pick was loaded, and loads it in
its place. It waits while the other set commits past that entry, because
the entry would then lie behind ``position`` and hide the held pick.

A set whose channel is closed keeps its picks. A commit of the other set
that passes one of them leaves ``position`` where it is and starts a run
ahead: the running set (``ahead_second``) then searches after its last
commit (``ahead_position``), while the lagging set searches after
``position``. When the lagging set can go again, its picks between
``position`` and ``ahead_position`` come first in the order, and its
commits move ``position`` up to ``ahead_position``. The run ends there, or
as soon as the lagging set holds no pick in that span. Picks of the running
set in that span belong to its next round and go only when nothing else
can. Each pick keeps two flags in flops, whether it lies above ``position``
and whether it lies above ``ahead_position``, and each bank keeps which of
its two picks comes first in the index order, so the offer compares no
indices. Each set's start is also kept as a mask of the entries after it, so
the searches start from flops.

The commit arrives late from the arbiter, so the next state is formed for
no commit and for a commit of each of the eight held picks, and the commit
selects among the nine at the end. Each case then has its index in a flop,
and its compares run beside the choice rather than behind it. Where a search
result is placed against the position, the run's last commit or a pick of
the same bank, the picker reduces the wanting entries at or below that point
beside the search instead of comparing the index that the search returns.
The picker offers ``bank_second``, the set of each bank's pick in the offer,
and each bank's data reads select with it. The unit bench
``tb_ptb_data_picker_lockstep`` runs the picker beside its form before this
restructuring and compares the two at every cycle. The registers of one data
picker are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 48

   * - register
     - bits
     - reset
     - loads
   * - ``pick_held[s][b]``, ``pick_index[s][b]``
     - 1, 7
     - 0, none
     - with the search result of set *s* in bank *b*, when the pick is not
       held, is withdrawn or commits, or when an earlier entry is found
   * - ``pick_after``, ``pick_beyond``, ``pick_normal``, ``pick_deferred``
     - 1 each
     - 0
     - in every cycle, with the next pick's place in the order
   * - ``position``
     - 7
     - 127
     - with the index of each commit that passes no held pick of the other
       set, and with ``ahead_position`` when a run ends without one
   * - ``ahead``, ``ahead_second``, ``ahead_position``
     - 1, 1, 7
     - 0, 0, 127
     - on a commit that starts or extends a run, and when a run ends
   * - ``set_start[s]``
     - 7
     - 127
     - in every cycle, with the next start of set *s*
   * - ``start_mask[s]``
     - 128
     - 0
     - in every cycle, with the entries above the next start of set *s*
   * - ``first_lower[b]``
     - 1
     - 0
     - in every cycle, with whether the next first-set pick of bank *b* lies
       at or below its next second-set pick

Read data sent on the fast path needs nothing from the pickers. The fast path
offers a beat in the cycle in which the beat is written, before its entry
applies ``data_in``, so no data picker can hold that entry then. A beat that
does not commit is offered once more in the next cycle from the arbiter's
register, and the entry is in the skip vector of both data pickers in that
cycle (``retry_hold``), so no bank loads it while the try may commit. A fast
commit, first or second try, puts the entry in the skip vector (``late_fast``)
for the one cycle until the entry applies ``out_sent``, and each bank takes
its 24 bits of ``skip`` as it does for ``late_data``. A second try that does
not commit leaves the entry to its picker from the next cycle on. The data
wants end only with a commit, so no held data pick outlives its entry.

``bank_last`` loads with each pick that the bank loads, while today's
``last`` loads only when a pick commits. Today's next pick is therefore
searched from the pick before the one being committed, and an entry that
starts wanting behind the pointer can be served twice in one round. Loading
the pointer with the pick removes that lag.

A pick that drops while its bank finds no other entry moves ``bank_last`` to
the index below the dropped entry (``bank_index[b]`` - 1), so the entry is
found first again once it is wanted again. Picks drop only in the DBIDResp
and Comp picker, whose wants can end, and for a snoop lock on write data.

The alternations above the pickers (snoops and requests for re-issue, snoop
answers and Cmp, host and fabric data) stay as they are and use each
picker's ``valid``. The data pickers lose their four read copies of the index
(``READ_COPIES``), because each ``bank_index[b]`` drives only the reads of
bank *b*, which is the same share of the read leaves.

For example, if entries 2, 5, 30 and 31 want one picker after reset, bank 0
holds 2 and bank 1 holds 30. Bank 0 is chosen first because ``last_bank`` is
3, and the order of service is 2, 30, 5, 31, where today it is 2, 5, 30, 31.

Fairness
--------

An entry is eligible for a picker while it wants the picker's message. The
argument below is for a picker of one set. While neither of a data
picker's channels closes alone, its two sets follow one order by index
like the banks of a one-set picker, and the bound counts every message on
its output. A closure of e's own channel keeps e's pick and stops
``position`` below it, so over the whole wait the bound holds for the
messages of e's own set. Counted over the output, an entry of the running
set that starts to wait during a run can also see the lagging set's passed
entries go first, and an entry that sends in one set during a run and
wants again in the other can be counted twice. That count is not bounded
by N - 1, where N is ``TRACKER_ENTRIES``, and it is a known miss of the
data pickers. The picker unit test measures all three counts.
Let N be ``TRACKER_ENTRIES``,
B = ``BANK_ENTRIES`` and K = 4. For an eligible entry e in bank b:

* The picks that bank b loads go round the bank from ``bank_last`` and never
  pass e. Before e is loaded, each other entry of the bank is loaded at
  most once, and at most B - 1 of them are served.
* The choice moves from ``last_bank`` toward b and passes no bank whose
  ``bank_held`` is set. Because bank b holds a pick in each cycle from the
  one after e becomes eligible, at most K - 1 other banks are served before
  each service of bank b.
* e is served at the first service of its bank after e is loaded. A dropped
  pick in any bank serves nobody and does not let the choice pass bank b.
* The pointer steps back below a dropped pick only when the bank finds no
  eligible entry, which never happens while e is eligible.

The number of picks of other entries that can come before e's is therefore
at most (B - 1) + (K - 1) x B = K x B - 1, which is N - 1 at 96 and 128
entries.

The arbiter's fast paths (read data just written, first issues, and the
DBIDResp of a write that did not wait) add nothing to this count. Each one
sends only if the flag of its output (``yield_host_data``, ``yield_chi_data``,
``yield_chi_req``, ``yield_chi_snp``, ``yield_host_req``, ``yield_chi_rsp``)
is clear. The flag is registered from the wants of the messages that leave on
that output, less the entries in ``skip``, and from the fast offers that did
not commit. For read data that offer is the second try, whose entry is left
out of the count in its cycle (``retry_hold``), and a new beat also gives way
to a second try toward its own link. It is set in every cycle after one in
which such a message waited, whatever the channel's ready, unless that message
was the only one and was sent then. The tracker gives each want vector as one
or more and two or more (``some_and_two``) for this. While e waits, a fast
path can therefore send on e's output only in the first cycle of the wait. No
bank holds e in that cycle, and the count above starts in the next.

Read data on the fast path also gives way while the other link's data
picker claims the buffer's read port, and CompData on the fast path does not
claim the fabric record macro while a held host issue can be sent. Neither
rule lets a message of another entry leave on e's output. The record guards
of the arbiter (a forced slot after 16 lost cycles) only move the cycle in
which a held pick commits. A forced host record slot closes the MemData set
for that cycle, and every bank of that set keeps its pick.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - bound
     - N = 96
     - N = 128
   * - today, one round robin over all entries, 2 x (N - 1)
     - 190 picks
     - 254 picks
   * - with banks, K x B - 1
     - 95 picks
     - 127 picks
   * - inside one bank before e is loaded, B - 1
     - 23
     - 31
   * - other banks served between two services of e's bank, K - 1
     - 3
     - 3

The testbench allows today, in the fairness phases of run ``backpressure``,
at most twice as many younger requests of one kind to complete before an
older one as the tracker has entries (192 at 96). It counts completions rather
than picks. The bank bound is half of today's, and the limit is left
unchanged. Note that the service is fair per bank, not per entry. Because
allocation takes the lowest index first, bank 0 usually holds the most
waiting entries, and an entry there is served less often than one in a sparse
bank. The bound above covers the worst case.

Write-combining window
----------------------

The window is not changed, and no picker signal reaches it. A slot closes
when its write's own beat and the beat of every write merged into it are in
(``slot_data_in`` with ``slot_count`` at 0), or when a younger FREQ of its
tag allocates. A closed slot is released once its merges are in, and the
write leaves the window (``in_window`` clears) one cycle later. Only then
does the write want the host issue picker (``want_fabric_issue`` needs
``!in_window``). No bank can therefore hold a write whose slot is open, and
the choice among banks cannot change which writes merge or let a write leave
before a merged beat is in.

The interface and the plan describe the close differently. They keep a write
open until it is chosen to be sent, which with banks could mean any of the
four held picks or the chosen one, and the chosen one can change without a
commit (section Pickers). Both texts are corrected to the rule above (section
At the ports). A merge that is decided in the cycle in which the slot closes
still counts in ``slot_count``, and the release waits for its beat. The compare of every slot
with the four bank picks, and the bypass from the bank searches into the
merge check in L2, are not needed. They would add 32 seven-bit compares and a
path into L2 for a state that the window never reaches.

Order of snoop answers
----------------------

The answers to snoops that wait for one copy-back's beat must leave on
``host_tx_rsp`` in arrival order (Yenisei-PTB interface, section Ordering,
host snoop and fabric copy-back). The copy-back check takes the next snoop
only after its last buffered answer has committed (Yenisei-PTB plan,
section Tracker, Snoops), so at most one such answer waits in the pickers at
a time, and the banks cannot reorder them. Bench run ``snoop_order`` checks
the order.

Allocation
----------

The allocation returns the same index as today for the same free entries,
candidates and ``RESERVE``. Only the searches are split. They are built in
``ptb_allocator``, which the tracker instantiates as ``u_allocator``, with
one ``ptb_allocator_bank`` for each bank. Each bank makes the eight searches
of today on its 24 entries (HREQ, HSNP, reserved FREQ entries, shared
entries, reserved FREQ pairs, shared pairs, and the second shared entry and
second shared pair). Its inputs are its slice of the free flags
(``entry_valid``, ``in_flight``) and of the region masks, and the five
candidate registers, from which it decodes its 24 bits of
``candidate_mask`` and of the below masks. For each search it gives its
lowest searched entry with a found flag, and for each of the first four
candidates whether one of its searched entries lies below that candidate.

The banks hold no flops. The region masks and limits, the in-flight flags
and the five candidate registers stay in ``ptb_allocator`` under their
frozen names, and each bank reads and writes only its own bits of them. A
bank decodes its share of the candidates that are taken now (``take_hreq``,
``take_hsnp``, ``take_single``, ``take_pair``) for the in-flight flags, and
reads whether the pair of each single candidate is free, which the center
ORs over the banks in place of the 64:1 read of today.

In the same cycle the center takes, for each search, the result of the
lowest bank that found one. Because the banks hold consecutive indices in
ascending order, that entry is the lowest searched entry overall, and
"lowest index first" holds. An empty search reads index 127, as
``first_index`` gives it. The center ORs the four below flags of each
candidate and repeats the fourth for the upper entry of the pair candidate,
which today's search does as well, so a bank sends four flags and not five.
It then ranks the results against the candidates with today's logic
(``rank_lowest``, ``ranked_value``, the host claim and the pair claim). The
candidates are registered at the end of the cycle for I1, as today, and an
entry freed at an edge can still be allocated by I1 in the next cycle.

The second shared entry is the shared search without its lowest entry
(``shared_rest``), and the second shared pair is the shared pair search
without its lowest pair (``shared_pair_rest``). Each bank makes both on its
own entries and clears its own lowest result. The overall second result lies
either in the bank that holds the overall lowest result or in a bank above
it. The center therefore takes the cleared result and its below flags only
from the lowest bank whose uncleared search found one, and from every bank
above it the uncleared result and below flags, which are the bank's shared
entry or shared pair search. It then applies "lowest bank first" and the OR
of the below flags to that mix, as for the other searches. The pair match
(``base_pair_match``) is taken from the bank that holds the lowest shared
entry, and ``shared_below_pair`` is ORed over the banks like every other
below flag. For the pair candidate it equals ``shared_below``, because that
candidate's position is even, so a bank sends it for the three single
candidates only. Only the center's selection uses the found flags of other
banks, so no bank waits for another.

For example, let the only free shared entries be 30 (bank 1) and 50
(bank 2), neither of them a candidate yet, while a host header waits and its
class has no free reserved entry. The host candidate becomes 30, and the
fabric candidate passes over 30 to the second shared entry. Bank 1's cleared
search finds nothing and bank 2's uncleared search finds 50, so the fabric
candidate for the next cycle is 50, as today. With free shared pairs
(26, 27) and (50, 51), the second shared pair is (50, 51) from bank 2's
uncleared pair search.

The two lookup ports still never get the same index, because the checks that
keep them apart work on the registered candidates and stay central. Repeated
candidates are counted once (``candidate_repeat``, ``pair_repeat``), the
fabric passes over the shared entry that a waiting host header takes
(``host_claim``), and the fabric port holds off while a host header is
pending and its candidate equals a host candidate
(``single_ready_hreq_hit`` and the three like it).

The banked allocation is proved equivalent to the frozen one by EQY, with
the registers matched by name (Allocation equivalence check).

Lookup and L2
-------------

Each bank compares the two L1 tags from its copy, as the four copies do now,
and L1 still compares against all entries in one cycle. In L2 each bank
encodes its part of the tail hit (``host_select``, ``fabric_select``), and the
center ORs the four encodes, because at most one entry of a class and tag
holds the tail. The snoop's hold target and check target are the lowest target
of the lowest bank that has one. A snoop that meets a copy-back whose DBIDResp
committed in its L1 cycle takes that commit's registered index instead, read
from the hits without a search. The OR reductions that feed registers
(``snoop_drain_needed``, ``snoop_old_live``, the waiting flags of the arbiter)
are made per bank and then over the four banks.

``OCCUPANCY`` is summed per bank and then over the banks, in the same two
cycles. Today's RTL keeps eight counts of 16 entries, 5 bits each (40
flops). At 96 entries the two upper counts cover no entry and stay at zero,
so synthesis removes them and 30 flops remain. A bank count of up to 24
needs 5 bits, so the four bank counts take 20 flops at 96, which saves 10.
At 128 a bank count reaches 32 and needs 6 bits, which saves 16.

As built, the tag copies are indexed by bank (entry *i* takes copy
*i* / ``BANK_ENTRIES``), the tail index and the two snoop targets are
encoded per bank in L2 (``banked_index``, ``banked_first``), and
``snoop_drain_needed`` and ``snoop_old_live`` are ORed per bank and then
over the banks (``banked_any``). The waiting flags of the arbiter
(``reissue_snoop_waiting``, ``reissue_request_waiting``,
``host_issue_waiting``, ``requester_waiting``, ``host_data_waiting``,
``chi_data_waiting``) belong to the pickers and are still single trees over
all entries. The bank counts of ``OCCUPANCY`` are ``occupancy_bank``.

Reads and broadcasts
--------------------

Reads by index become a 24:1 read in each bank and a choice among the four
results. For a picker the bank reads on ``bank_index[b]`` and the four
results are multiplexed by the choice. Any other index is predecoded as today
(group of eight from ``index[6:3]``, position from ``index[2:0]``). Each bank
takes the selects of its groups and the eight position selects, and the
four bank results are ORed, since only one bank holds the index.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - read
     - index
     - with banks
   * - picker fields: ``entry_gen``, ``entry_field`` (opcode, answer field,
       data field), ``entry_upper``, ``entry_link``, ``entry_id_gen``,
       ``entry_data_kind``, ``entry_alone``, ``want_comp``
     - held pick
     - 24:1 per bank on ``bank_index[b]``, then 4:1 on the choice
   * - checks of a held pick: the checked want, the lock compare
     - held pick
     - 24:1 or a compare per bank, no choice
   * - generation of a new entry (``entry_gen`` for L2)
     - ``s1_host_index``, ``s1_fabric_index`` and its upper entry
     - 24:1 per bank and OR of four
   * - beat checks in R1 (generation, ID generation, GO state, upper, GO in,
       the expect flags)
     - beat header, ``rwd_head_index``
     - 24:1 per bank and OR of four
   * - window and merge queue (``entry_data_in`` of each slot,
       ``expect_merge_beat``, ``entry_gen``)
     - ``slot_entry``, ``merge_head_write``
     - 24:1 per bank and OR of four
   * - copy-back check (``entry_link``, ``entry_data_in``, bogus flag)
     - check queue head, ``check_line_index``
     - 24:1 per bank and OR of four
   * - read done (``entry_no_ack_last``, ``entry_upper``)
     - ``seen_chi_dat_index``
     - 24:1 per bank and OR of four

About 35 registered indices are decoded today into 96 one-hot strobes in the
center (the five candidates, the allocation, decision, link and lock indices,
the stage A indices, the seven commit registers, the follow index, the merge
head, the eight window slots, the beat's entry and the three indices of the
copy-back check). Each of them goes instead to the four banks as its valid
flag and 7 bits, and each bank decodes its 24 strobes. Broadcasts that all
entries compare get one copy per bank.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - signal
     - bits
     - copies
     - reason
   * - ``s1_host_tag``, ``s1_fabric_tag``
     - 12 each
     - 4, existing
     - compared in L1 by all entries
   * - ``host_free_a_index``, ``host_free_b_index``, ``fabric_free_a_index``,
       ``fabric_free_b_index``, ``fabric_free_c_index``
     - 7 each
     - 4, from 1
     - compared with the link by all entries, including waiters in other
       banks
   * - ``late_link_host_value``, ``late_link_fabric_value``
     - 7 each
     - 4, from 1
     - feed the link compare of all entries
   * - valid flags of the above, ``late_link_host_check``
     - 1 each
     - 1
     - one bit each, carried by a buffer tree
   * - returned IDs and codes (``dbid_value``, ``gowp_uqid``, ``go_value``,
       ``answer_code``, ``data_code``), allocation fields
     - 1 to 23
     - 1
     - written into one entry, and a split tree has the same leaves
   * - group copies (``chi_group_*``, ``group_*_valid``, ``group_*_low``)
     - as today
     - 12 groups at 96, 16 at 128
     - each group lies in one bank at 96 and 128

The RTL declares 16 groups, one for each group of eight in the 7-bit index.
At 96 entries groups 12 to 15 reach no entry and synthesis removes them, so
each bank takes three groups at 96 and four at 128.

The copies are written in four different ways, as the tag copies are (with or
without an enable, with or without a reset), because synthesis merges
registers that are written alike. The copies differ only while their valid
flag is low, when no entry uses them.

As built, the five completion indices and the two link values have their
bank copies (``host_free_a_copy`` to ``fabric_free_c_copy``,
``link_host_copy``, ``link_fabric_copy``). Copy 0 is the register of today,
copy 1 loads only with its valid flag's next value, copy 2 has a reset and
no enable, and copy 3 has both. That adds 147 flops at any size.

Six of the registered indices also have bank copies, from which each bank
decodes its own strobes (``banked_one_hot``): the allocated indices of L1
(``s1_host_index``, ``s1_fabric_index``, for ``alloc_host`` and
``alloc_fabric``), the decided indices of L2 (``s2_host_index``,
``s2_fabric_index``, for ``decide_host`` and ``decide_fabric``) and the
linked entries (``late_link_host_index``, ``late_link_fabric_index``, for
``link_host_write`` and ``link_fabric_write``). The copies are made by
``ptb_index_copies`` in the three ways that the original register is not
written, and they add 126 flops. The other registered indices and the reads
by index are still decoded in the center from one register each.

Latency
-------

Neither latency limit is affected, because neither path passes a picker.

.. list-table::
   :header-rows: 1
   :widths: 24 16 14 46

   * - path
     - by design
     - limit
     - with banks
   * - request header, I0 to E
     - 6 cycles
     - 7
     - 6 cycles. A request that does not wait leaves by the first issue from
       stage A, beside the pickers. L1 compares in one cycle from the bank
       copies of the tag, and L2 adds only the OR of four bank encodes
       inside the cycle.
   * - read data, R0 to R3
     - 4 cycles
     - 5
     - 4 cycles. Read data leaves by the fast path from the R1 register. The
       R1 reads by the beat's index are a 24:1 read and an OR of four in
       place of a 96:1 read, in the same cycle.
   * - messages from a picker
     - offered one cycle after the want
     - none
     - unchanged, because the bank pick is registered where today's pick is
       and the choice among banks is made in the offer cycle
   * - allocation candidate
     - prepared one cycle ahead
     - none
     - unchanged

The logic depth of a read stays about the same (five levels of a 24:1 read
and two of the choice, against seven of a 96:1 read), with shorter wires. The
commit path gains the 4:1 of the bank ready flags in front of ``valid`` and
the AND of the choice in front of each bank's load. The fields read after the
choice (the ``form_data_*`` registers of the arbiter) and the record macro
address are the paths to watch in the first placement.

Wire and cell effects
---------------------

The wire figures come from a half-perimeter analysis of the tracker's nets,
which charged each net to the flop groups in its fan-in and fan-out cones.
It is not part of the repository. Its figures are estimates from one
placement made before the grant indices,
the beat indices and the kind flags went into the RTL, and each must be
checked by synthesis, placement and ``make route-probe``.

The built parts were measured at commit efacdca (run place_banks): the
pickers, the allocation searches, the L2 encodes and counts, and the bank
copies of the completion indices, link values and six strobe indices. The
netlist has 134,921 logic cells and 22,349 flops, against 143,036 and
22,038 at freeze, so the cells fell where the table below expected them to
rise. The global-route probe of the placed database reads 2.52 m of wire and
720 of overflow, against 2.85 m and 10,299 for run place_routability.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - item
     - today (96 entries)
     - with banks
   * - picker searches
     - 8 pickers, 2 searches of 96 each
     - 8 pickers, 4 banks of 2 searches of 24, one choice of 4
   * - picker reads
     - 96:1 on one held index (four index copies for data)
     - 24:1 per bank on its held index, then 4:1
   * - allocation searches
     - 8 searches of 96, and 32 tests of a 96-bit below mask against a
       search
     - per bank the same 8 searches of 24, lowest bank first, below flags
       ORed over four banks
   * - L2 selects
     - 2 encoders and 2 searches of 96
     - per bank, ORed or lowest bank first
   * - index strobes
     - about 35 indices decoded to 96 strobes in the center
     - 8 wires into each bank, 24 strobes decoded in the bank
   * - flops
     - 22,037
     - 472 more (pickers 162 to 496, index copies 147 more, occupancy 10
       fewer, snoop answer wait 1 more), 22,509 in all
   * - cells
     - 158,919
     - 2,000 to 4,000 more (estimate). Logic cells stay at most 147,639
       against the size check's ceiling of 150,000.
   * - tracker wire
     - 1.96 m of half-perimeter in the analysis, of which 765 mm on nets of
       the entries
     - 150 to 270 mm less (8 to 14%, estimate), after 30 mm of added bank
       selects

A picker today holds 15 flops (``held_any``, ``held_index``, ``last``), and the
two data pickers 21 more for their index copies. A banked picker holds
4 x (1 + 7 + 7) + 2 = 62. At about 930 flops per chain, the 24 core_clk scan
chains stay under their limit of 1,000.

Synthesis removes or merges the index and pointer bits that cannot change
within a bank, and keeps the pointer's step below a dropped pick (section
Pickers) only in the pickers that can drop a pick, the two data pickers and
the DBIDResp and Comp picker. That leaves 54 or 57 flops per picker. With
the pickers built and the rest of this plan not yet, the synthesized netlist
has 441 picker flops against 146 at freeze, 22,333 flops in all (295 more),
and 134,821 logic cells against 143,036.

Most of the saving comes from the span of an entry rather than from the
trees. A tree over spread points costs about the same however it is split,
but the entries of one bank connect to the searches and reads of that bank
and can be placed within a quarter of the tracker's area. The analysis found
the median entry spanning 298 um of half-perimeter, most of the die.

Outline
-------

The added cells do not fit the frozen outline. At freeze the standard cells
take about 21,080 um2 (0.133 um2 a cell) of the 48,345 um2 core, and the
start utilization is 49.99%. The 2,000 to 4,000 added cells take about 265 to
530 um2, which would start the frozen core at 50.5 to 51.1%, above the 50%
that ``make check-floorplan`` accepts. The outline is therefore recomputed
from the cell area of the banked netlist at the same aspect (1.41) and 50%
start utilization, as section Floorplan requires, and the chain lengths are
recounted from the same run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - added cells (estimate)
     - core area at 50%
     - core, width x height
   * - none (freeze)
     - 48,345 um2
     - 185.2 x 261.1 um
   * - 2,000
     - 48,866 um2
     - 186.2 x 262.5 um
   * - 4,000
     - 49,397 um2
     - 187.2 x 263.9 um

Take the final figure from the synthesized netlist. The added height goes to
the control band, and the data band, the lane row and the pin bands keep their
sizes.

At the ports
------------

No port, header layout, register, ID or figure of the Yenisei-PTB interface
changes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - interface section
     - effect
   * - Ports, Header layouts, Opcodes, Registers, Resets, Credits and link
       activation
     - unchanged
   * - Conventions (ID ``{generation[4:0], index[6:0]}``)
     - unchanged, because the bank is not part of the index
   * - Ordering, allocation of reserved and shared entries, lowest index
       first, aligned pairs
     - unchanged, the allocation gives the same index
   * - Ordering, same class and same line, host snoop rules
     - unchanged, because the chains, tail flags, holds and checks are per
       entry and decided in L2
   * - Ordering, host snoop and fabric copy-back (answers in arrival order)
     - kept by the wait of the copy-back check, and the sentence is made
       explicit (below)
   * - Ordering, Shared resources (Cmp and snoop responses in turn, at most
       four)
     - unchanged, because the alternation sits above the two pickers
   * - Write combining (which writes merge)
     - unchanged, because the window closes on data and no picker affects
       it. The sentence that defines the close is corrected (below).
   * - Figures (latency and throughput)
     - unchanged, and each picker still commits one message per cycle
       because a served bank loads its next pick at the same edge
   * - order among entries that wait for one output channel
     - changes, from index order around all entries to index order within
       each bank with the banks in turn

Three sentences of the interface change and one is added. In Write
combining, the sentence

    "Only 64-byte writes other than copy-backs open: a write is open from its
    allocation until it is chosen to be sent to the host (even while a
    missing credit still holds it), or until any younger fabric request of
    the same partial tag allocates, and at most eight writes are open at a
    time (a ninth simply does not open)."

becomes

    "Only 64-byte writes other than copy-backs open: a write is open from its
    allocation until its own beat and the beat of every write merged into it
    are in, or until any younger fabric request of the same partial tag
    allocates, and at most eight writes are open at a time (a ninth simply
    does not open)."

and the sentence "A write that is sent to the host in the cycle in which a
later write checks for a merge counts as closed." becomes

    "A write is sent to the host only after it has closed, so a merge never
    joins a write that is being sent."

In Ordering, host snoop and fabric copy-back, the sentence "Snoops waiting
for one copy-back's beat are answered in arrival order, so the first of them
gets the line." becomes

    "Snoops waiting for one copy-back's beat are answered in arrival order,
    and their responses leave on host_tx_rsp in that order, so the first of
    them gets the line."

Under Shared resources one sentence is added:

    "When messages of several entries wait for one output channel, the order
    in which they leave is free unless section Ordering sets it."

In the plan, section Tracker, Write combining, the sentence "A write leaves
the window when it is sent, or when any younger FREQ of its tag allocates, so
only a tail can be merged into." becomes

    "A write closes when its beat and every merged beat are in, or when any
    younger FREQ of its tag allocates, so only a tail can be merged into. It
    leaves the window one cycle after its slot is released, and only then is
    it offered to the host."

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - hazard
     - how the design avoids it
   * - A pair split over two banks, so that a pair's events and partner flags
       cross banks
     - ``BANK_ENTRIES`` is even and banks start at even indices. A pair
       always lies in one bank.
   * - A chain across banks (a request waits on an entry of another bank)
     - The link is a full 7-bit index, and each bank receives all five
       completion indices from its copies. A waiter wakes whichever bank
       completes. The tail select is ORed over all banks.
   * - A held pick of a bank that is not chosen goes stale while other banks
       are served (a snoop withdraws a DBIDResp, a lock withdraws write data,
       the set of a data pick closes)
     - Each bank checks its pick in each cycle (the want through its 24:1
       read, the lock compare with its index, the kind flag of its pick),
       drops it and reloads. A single check on the chosen pick, as today,
       would miss the three picks that are not chosen.
   * - A merge joins a write that a bank holds, and the write leaves before
       the merged beat is in
     - This cannot arise. The slot closes when the write's beat and every
       merged beat are in, and the write wants the host issue picker only
       after the slot is released. No picker signal reaches the window.
   * - Answers to snoops of one copy-back leave out of arrival order because
       the choice among banks serves the younger first
     - The copy-back check takes the next snoop only after its last buffer
       answer has committed, and ``host_tx_rsp`` keeps commit order.
   * - An entry frees while a bank holds it, is given out again and is
       offered with the old transaction's ID
     - The sticky wants end only with the entry's commit, and a sticky
       pick cannot free. The checked pick reads the current want, and the
       generation is read at the offer, not at the pick.
   * - The same entry offered twice before its commit is applied, by a bank
       or by the fast path
     - The served bank excludes its committed pick from the search at the
       commit edge, and in the next cycle each bank skips the committed
       entry through its decode of the commit registers (``late_data``,
       ``late_fast`` and the others), as today.
   * - The index, the commit and the pointer name different banks
     - One one-hot choice drives the index and field multiplexers, the
       advance of each bank and ``last_bank``. The choice depends only on
       flops and cannot change within the cycle.
   * - Synthesis merges the copies of the completion indices and link
       values
     - Each copy is written in a different way, as the tag copies are.
   * - Reset
     - ``bank_held`` and ``last_bank`` reset. ``bank_last`` resets to the
       bank's highest index, and the first search starts at the bank's
       lowest entry. ``last_bank`` resets to 3, and bank 0 is chosen first.
       ``bank_index`` has no reset and counts only while ``bank_held`` is set.
   * - The second shared entry or pair needs the overall lowest result, which
       can lie in another bank
     - Each bank makes both the cleared and the uncleared search. The
       center takes the cleared one only from the lowest bank that found an
       entry or pair and the uncleared ones from the banks above. No bank
       waits for another.
   * - The two lookup ports get the same index
     - The candidate checks stay central and unchanged.
   * - ``RESERVE`` is written during traffic
     - The region masks are registered flops as today, and each bank reads
       its slice. A candidate prepared under the old masks is taken as today.
   * - Bank 0 holds most waiting entries, because allocation takes the
       lowest index first
     - The banks are served in turn, and the bound of section Fairness
       holds whatever the spread.
   * - ``TRACKER_ENTRIES`` not a multiple of 32
     - The bank size rounds up to an even number, the tag copy follows the
       bank, and the last bank is short. Only the groups of eight straddle
       banks.

Verification
------------

* All twelve runs of the testbench must pass. The ``+trace`` logs will
  differ in the order of messages sent by the pickers, so you cannot use the
  trace comparison of the earlier wire changes here.
* Run ``backpressure`` prints the largest number of younger requests that
  completed before an older one in each fairness phase. It must stay within
  the bench's limit (192 at 96 entries), and the figures before and after
  the change go into the run record.
* Run ``review`` gets three cases. In the first, a write holds the host issue
  picker without a ``host_tx_req`` credit while a fabric write to line X in
  another bank gets its beat, and a masked write to X follows. The line that
  the host pulls, and a read that follows, must hold the bytes of both
  writes. In the second, a host header and a fabric request allocate
  in one cycle while the only free shared entries lie in two banks (30 and
  50), and then the same with shared pairs. In the third, three snoops wait
  for one copy-back's beat in entries of different banks while
  ``host_tx_rsp`` vc 1 is ready one cycle in ten.
* A unit testbench of ``ptb_picker`` and ``ptb_data_picker``
  (``tests/unit/tb_ptb_picker.sv``) drives random wants, skips, channel
  closures, closures of the common channel, withdrawals and phases in which
  one set has a single credit. It checks that no entry is offered again
  before its commit is applied, that an eligible entry waits at most
  K x B - 1 picks of other entries (95 at 96), and of the data picker at most
  K x B - 1 commits of its own set over its whole wait, that every bank keeps
  its pick while ``open_common`` is low, and the order after reset given in
  section Pickers.
* The allocation is compared with today's by an equivalence check (EQY) of
  the allocation logic alone, since it must give the same index. The check
  is ``tests/eqy/run.sh`` (Allocation equivalence check).
* The pipeline model (``model/ptb_pipeline.m``) closes a write in the cycle
  after its beat and every merged beat are in, as the RTL does, and lets a
  write be re-issued to the host only once it is closed. The bypass from the
  re-issue select into the merge check becomes an assertion, and an invariant
  states that no open write is ready to be re-issued. With that invariant
  the model's free choice of one event per cycle covers any picker order,
  banked or not, because no rule of the protocol depends on whether a pick
  is held. The model needs no banks, and the picker's own rules are checked
  by its unit testbench. The invariant must be seen to fail on a copy of
  the model that closes the window only at the re-issue. The transaction
  model (``model/ptb_model.py``) already sends a write as soon as its beats
  are in and needs no change.
* Synthesis, placement and ``make route-probe`` are compared with run
  place_routability (probe overflow 10,299), and the global route with run
  route_routability (8,616). ``make check-floorplan`` runs on the
  recomputed outline and must find 50% start utilization.
