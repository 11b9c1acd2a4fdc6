The front-end receivers and their crossing FIFOs sit at the left edge of the
die, beside banks 6 and 7, the transmitter at the right edge beside bank 3,
and the host interface at the bottom. Each lane takes a vertical band about
a quarter of the die wide. The multipliers lie in three rows of 52 (tile
rows 10, 34 and 58) and the block RAMs in four rows of 52 (tile rows 22, 46,
70 and 82), so every band holds 13 sites of each row.

The block RAMs and multipliers of each lane are fixed in its band before
placement, and its logic is left to the placer, which draws it to the blocks
that it connects to. The pre-place script ``flow/floorplan.py`` fixes them
as the table below gives, and it stops the run if a block has no site where
its rule puts it or if a lane block belongs to no unit of the table. The
crossing FIFOs are fixed at the edges: those of front end 0 on the first
four sites of block RAM row 70, those of front end 1 on the first four of
row 82, and those of the transmitter on the last four of row 82.

====== ============ ================================ ================================
Lane   Tile columns Branch 0 (aligner and buffer)    Lane control
                    and branch 1
====== ============ ================================ ================================
0      0 to 31      multiplier rows 10 and 34,       multiplier row 58,
                    block RAM rows 22 and 46         block RAM row 70
1      32 to 61     likewise                         likewise
2      62 to 91     likewise                         likewise
3      92 to 126    likewise                         likewise
====== ============ ================================ ================================

A branch uses 10 multipliers and 13 block RAMs (eight buffer banks, four
coefficient RAMs and the sine table), and the lane control uses 4
multipliers and 5 block RAMs. The lane's two monitors take their 4
multipliers and their history RAM in the lane control's rows, and the
eight capture memories of the lane's two streams take block RAM row 82 of
the band, between the lane that writes them and the host bus pins at the
bottom edge. Within a row, a unit's blocks are spread evenly over the
band's sites.

Every sample crosses the die once between the front ends and the lanes.
The lane's intake pops the FIFO from registers beside it and carries the
words through two register stages to its queue, so no path of ``dp_clk``
runs from a FIFO at the left edge into a lane's logic. The datapath reset
reaches about 18,000 flip-flops and is carried on a primary clock network
(see Resets), so it takes no general routing. Its logic inputs are moved
off the network by the same script before placement, those of lane *n* to
copy *n* of the reset's last stage and the others to copy 4, because the
global router reaches a logic input through general wires that it locks,
and router2 then fails other arcs into the same slice.

A move keeps the logic only if the DCCA passes its input unchanged and
every copy loads the same value on the same edge as copy 4. Before it
moves an input, the script therefore checks that the DCCA's enable is tied
high and that each copy has the type, settings, clock, set and reset,
enable and data nets of copy 4, and it stops the run otherwise. Once the
inputs are moved, no input other than a set and reset input may be left
on the network. The pack stage (``make pack``) runs the script after
packing without placement, writes the netlist that it leaves to the
placer, and compares it with the packed netlist (``tools/check_resets.py``).
The two must agree in every cell and connection except logic inputs moved
from the reset network to a register that loads what copy 4 loads.
