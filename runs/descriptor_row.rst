Descriptor row
==============

Global routing of the flow of commit 47883f0 ended with 1,058 to 1,178
tracks over the adjusted capacity (the router keeps a quarter of every layer
in reserve for detailed routing), all with free tracks left. Drawn over the
floorplan by ``scripts/congestion_map.py``, almost all of it formed one
column at x = 105 to 115 um, from the south edge up to the notch
(``doc/images/congestion_descriptor_on_top.png``, trial e5 of the receive
tree work, on the placed database of commit 47883f0).

The column sat over the forward descriptor queue, which the floorplan put on
top of the junction of the two bank pairs. Its blockage reached from the
south edge to y = 76 um of the 110 um band below the notch. Every wire from
the receive lanes and the forward front (west) to lookup and repack (east)
had to cross that line over the macros on M6 alone, or in the 35 um above
the queue.

The queue now sits in the buffer row between the pairs, with its pins facing
east into a 4.8 um channel of its own in front of bank 2's back. The row
grows by 13.2 um to the west and still leaves 20 um for logic there. The
south-edge pins move into the first 18 um of that edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Queue
     - Over adjusted capacity after global route
     - After repair
   * - e5 (placed database of 47883f0)
     - on top of the junction
     - 1,178 tracks (1,159 edges)
     - 1,087
   * - f1 (floorplan of commit 7864730)
     - in the row
     - 425 tracks
     - 423

What is left (``doc/images/congestion_descriptor_in_row.png``) lies along
the macros' pin edges, where every pin leaves on M4, and in the reverse
queue's column in the right arm. No edge is over its full capacity, and the
router's own checker reports no violation except the notch markers below.

Router markers at the notch
---------------------------

The router's checker ends every layout with 2,184 markers: 1,092 shorts of
zero area and 1,092 end-of-line spacing faults, one pair at each of the
1,092 pins on the notch's two edges. Each lies on the edge itself, between
the pin's outer end and the obstruction on every layer that stands for the
notch in the layout database, since the router sees the L as a box with its
corner blocked. No metal lies there in the
GDS, and sign-off's DRC and routing checks pass. They stay listed here and
are not cleared.
