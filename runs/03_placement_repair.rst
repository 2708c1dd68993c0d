03: repair at placement
=======================

Run 02 had no timing repair before the clock tree, and its height path failed
on wire load alone: the hgt_first logic sat about 700 um east of the pins,
so a buf_1 input buffer drove 0.137 pF in 0.672 ns and an and2_1 drove
0.139 pF in 0.681 ns. Nothing broke a Liberty limit (buf_1 may drive 0.3 pF),
so the stock slew and capacitance repair left it alone.

The placement stage now repairs long wires (a 1,500 um limit; the router
warns that a limit below 1,472 um adds delay), keeps 20% margin on slew and
capacitance, and runs a setup repair, after which detailed placement
legalizes; hold waits for the tree. The height pins stand side by side. The
floorplan also counts each flop at its scan twin's size, which it had left
out (about 59,000 um2 a partition), so the partition grew to 1113.6 x
1946.7 um and the top to 4721.28 x 2362.5 um.

========================  ==========  ==========
figure                    run 02      run 03
========================  ==========  ==========
ovf_cam setup WNS (ns)    -1.021      +0.598
ovf_cam TNS (ns)          -24.0       0
ovf_cam placed util.      54.5%       51.2%
ovf_top setup WNS (ns)    -0.824      +0.222
hgt_first to hgt_ready    -0.824      +0.526
========================  ==========  ==========

The worst paths after repair are the bank read in the partition (B_DOUT to
``u_collar_e0.read_word[1]``, +0.598 ns) and, at the top, the camera links
(``cam_w_valid`` into ``u_cam_w``): their port buffers sit about 1 mm from the
partition pins in a 29.76 um channel, because the partitions are flush with
the north core edge. About 280 link wires go down a channel and back up,
which is a congestion risk for routing that the next run must look at.
Hold (about -0.65 ns with ideal clocks) is left for the tree.

The setup repair rebuilds about 250 logic cones in the partition; the CI
equivalence check proves the netlist before that step, so the final netlist
needs its own proof.
