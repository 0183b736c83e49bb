Congested band of the routability placement
===========================================

The global route of run route_routability left its overflow in one band
140 to 170 um above the south edge, from the west edge to x = 130 um. That
record named the host request header pins on the west edge as a possible
cause. This run reads the placement probe of run place_routability (RTL of
91b2693) to find which nets cross the band, before any pin is moved.

The probe's markers were summed in 20 um bins with a short scratch script,
and the nets of the vertical markers in the band were traced on the placed
database with ``flow/scripts/congestion_nets.tcl``::

  CONGESTION_REPORT=.../probe/congestion.rpt CONGESTION_DB=.../5_detail_place.odb \
  CONGESTION_KIND=Vertical CONGESTION_BOX="0 140 130 160" \
  openroad -no_init -exit flow/scripts/congestion_nets.tcl

Where the overflow lies
-----------------------

The markers hold 4,196 of horizontal and 5,338 of vertical overflow (the
probe reports 10,299 in all). The vertical overflow is one band: 4,013 of it
lies between y = 140 and 160 um, spread evenly from x = 0 to 130 um, and
only 641 above and 584 below it. The horizontal overflow is spread thinly
over x = 40 to 140 um and y = 20 to 160 um.

The placement puts the tracker's named cells at a mean of (90.5, 152.5) um,
the middle of the band. The host ingress lies at (17.4, 108.7), the
arbiter at (104.3, 105.7), and the data path and line buffer on the lane
row at the south edge.

Which nets cross it
-------------------

::

  2743 Vertical markers in the box, 10143 nets
  Pin spread in y (um, 25 um steps), nets:
       0 to   25    5196
      25 to   50    2343
      50 to   75    1313
      75 to  100     786
     100 to  125     338
     125 to  150     136
     150 to  175      24
  Named units reached, nets:
    port                   32
    u_arbiter              47
    u_chi_ingress          25
    u_host_ingress          4
    u_tracker            1140

Half of the nets have all their pins within 25 um in y, and three quarters
within 50 um. Only 32 reach a port. Of the nets whose pins include a named
cell (flops keep their names in the flat netlist, combinational cells do
not), the tracker's are 1,140 and every other unit's 47 or fewer.

Diagnosis
---------

The band is the tracker's own wiring, where its 96 entries meet the 96-way
picks, reads and searches, and not the header pins, which reach only a
handful of its nets. Moving pins would not remove it. The placer's
congestion-driven inflation had already run 18 rounds and kept the least
congested (weighted congestion 1.15 against its target, target density
raised from 0.62 to 0.68), so it cannot spread the tracker further within
the outline either. What would reduce the wire is the bank structure of
the entries with a two-level pick, which needs a design review because it
changes the service order.

Not run: a placement with moved pins, and a trace of the horizontal
markers.
