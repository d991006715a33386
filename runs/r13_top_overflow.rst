r13: the top's last global-route overflow at the channel's mouth
================================================================

The layout of r11 reached detailed routing with 2 edges over capacity in the top's global
route, where r10's own build had 0, so the margin was too thin for the rule that detailed
routing starts only without overflow. Builds of the top from commit f5c3fc9 at placement
seeds 1 to 4 showed 2, 1, 0 and 1 edges::

    Total          2763205        362580           13.12%             1 /  1 /  2
    [INFO GRT-9011] Tightest area (2793.6, 1252.8) (2822.4, 1281.6) um: 116% of what
    detailed routing can fill; 0.4% of the die is above 100%.

Cause
-----

The two edges (Metal3 at 3,146 / 1,181 um and Metal4 at 3,089 / 1,246 um) stand at the
corner of the upper loop SRAM, where every net between the centre channel and the east
end's fence enters the fence. Two things crowd that mouth:

- Clock buffers left at the fence's edge. The tree builder puts no buffer inside a fence
  that the buffer does not belong to, so the east end's leaf buffers land in the gap
  between the SRAM rows and the fence. Once they join the fence, legalization leaves them
  on its west edge: at the global route, 168 of the 278 clock drivers of the east end stood
  100 to 450 um from their flops, each net fanning out from the mouth.
- Packing. Timing-driven placement filled the fence's first 90 um to 57% (64% at channel
  height), against 47% over the whole fence, beside the columns of TopMetal1 strap vias
  just either side of the mouth, which take tracks on Metal2 to Metal5.

Fix
---

A clock buffer that joins a fence through its loads now moves to the centre of those loads
before legalization (340 moved, 3 drivers still more than 100 um from their loads), which
lowers the global route's demand by 2%. The fence's first 100 um beside the rows takes
cells at 45% density at most, about the fence's mean.

======================================== ======= ======= ======= =======
overflow in edges, final global route    seed 1  seed 2  seed 3  seed 4
======================================== ======= ======= ======= =======
before (f5c3fc9)                         2       1       0       1
clock buffers moved only                 2       0       2       1
density cap only                         0       1       n/a     n/a
both                                     0       0       0       0
======================================== ======= ======= ======= =======

With both, the global route also stayed at 0 with the placement density at 0.60 and 0.64.
Only the two changes together hold 0. Two other tries made it worse and were dropped: a
blockage over the gap beside the SRAMs (11 edges at seed 1, since it pushed cells into the
channel against the strap column there) and a 45% cap on the channel's last 150 um (15 and
11 edges).

Timing, from the flow's routed stages on sign-off's extraction:

========================================== =================== ===================
top, setup slow / hold fast (ns)           before (f5c3fc9)    after
========================================== =================== ===================
global route, seed 1                       +0.984 / +0.150     +0.866 / +0.150
after routing and repair, seed 1           +0.247 / +0.130     +0.102 / +0.110
after routing and repair, seed 2           +0.411 / +0.125     +0.204 / +0.114
========================================== =================== ===================

Setup margin is smaller, because the cap moves some of the east end's logic away from the
channel. The worst path at seed 1 is the ``scan_out[4]`` port path, where a repair inverter
drives 1.7 mm of wire (0.175 pF on global routes, 0.374 pF extracted); the next is +0.27 ns.
The worst hold path, ``scan_in[18]`` into ``u_sample_front.capture_i[1]``, moves between
0.11 and 0.13 ns in every variant. The partition is untouched: its final DEF, netlist and
views are byte for byte those of f5c3fc9. The floorplan check passes and detailed routing
ends with no violation. Sign-off of this layout is the release run, r14.
