Registered opcode-table lookup (not kept)
=========================================

The worst placed path of place_index_copies (-48.0 ps) and the next ten
endpoints (the allocation candidates ``pair_ready`` and ``single_ready``)
start at the fabric request head's opcode, read ``MAP_TO_HOST`` through its
32-way mux, and reach the candidates through ``supported`` and the take
terms::

  61.4   61.4 v u_chi_ingress.u_req_queue.head_data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  134.2 231.0 ^ _159225_/Y (INVx5_ASAP7_75t_SL)
  ...
        927.4 ^ u_tracker.pair_ready[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        -48.0   slack (VIOLATED)

Commit a60061c read the table a cycle ahead with the opcode that the head
would hold after the next edge and kept the entry in a register, with that
edge's table write or reset applied, so that the register always equalled
the table's entry for the current head. The ``+trace`` logs of all twelve
bench runs were identical to those of 91b2693, a unit phase compared the
registered lookup with a direct one over 4,000 random cycles (and failed
with the write or the reset bypass removed), and the CI dry run of a60061c
passed.

The placement (``make synth place``, four threads, placement for
routability) then missed by far more::

  worst slack max -314.5
  tns max -6318.3

  470.0  470.0 v input external delay
         482.0 v chi_rx_req_valid (in)
  108.0  773.4 v _161981_/Y (OA211x2_ASAP7_75t_SL)
   98.2  903.3 v _161982_/Y (AO21x2_ASAP7_75t_SL)
        1201.3 v u_map_to_host.lookup_entry[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
        -314.5   slack (VIOLATED)

When the head loads straight from the port, the next opcode is the port's,
so the table read now follows the ``chi_rx_req`` input budget of 470 ps,
and the table sits far from the east edge. A lookup register cannot avoid
that path without a cycle more of latency on every request, and the header
latency is already at its limit of 7 cycles. Commit bba53ed reverts the
change.

============================  ===================  ==============
figure                        place_routability    this run
============================  ===================  ==============
RTL                           91b2693              a60061c
setup WNS, TNS (SS)           -46.6 ps, -0.84 ns   -314.5, -6.32
placed cells                  202,944              202,950
============================  ===================  ==============

Not run: a route probe of this placement.
