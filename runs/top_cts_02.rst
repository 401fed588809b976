top_cts_02: hold buffers at the top, by class and at their causes
=================================================================

The top's tree stage of top_cts_01 inserted 5,325 hold buffers for 4,495
endpoints, and the routed top of top_route_02 held 5,400 (551 um2), about a
fifth of its cells. We traced every hold buffer of the routed top forward
through buffers and inverters to the pins that it feeds and sorted them by
the first kind of pin reached. The trial runs below start from the placed
top of top_route_02 (``5_place.odb``) and run the tree stage and global
route with the changed scripts, at four threads.

Causes
------

* Scan inputs. A shift link from ``QN`` straight to ``SI`` between two leaf
  nets carries the early and late derates (0.95 and 1.05) on the whole
  uncommon part of the 340 ps tree at FF. Clock reconvergence pessimism
  removal gave back 46.7 ps on a link within one leaf net and 9.5 ps on a
  link between leaves, whose skew was under 10 ps. The chains had been
  stitched by location before the tree, so 3,922 of the top's 5,144 links
  joined two leaf nets, and nearly all of those took a buffer. The 1,222
  links within a leaf net took 2.
* Beat buffer macro inputs. The macros need about 50 ps of hold, and their
  clock was led by 50 ps at SS, which shrinks with the tree at FF. Setup at
  these inputs had over 500 ps of slack.
* Register data inputs. 617 of the 986 sat between the stream's data inputs
  and ``u_buffer.g_lane[*].u_regfile.write_data``. The input budget counts
  from the mean register arrival, so the path has no delay to spend against
  the capture register's late derated latency (about 70 ps at FF).
* Partition inputs. Only 8 buffers, although the flow checks the partitions'
  inputs with 40 ps more hold uncertainty than sign-off.

Fixes
-----

* The tree stage stitches each chain again along the built tree
  (``flow/scan_order.tcl``): flops in depth-first order of the tree, nearest
  first within a net, each domain cut into its chains as before and each
  segment laid on the chain whose ports are nearest. The partition's stage
  does the same.
* The beat buffer macros are clocked 120 ps ahead of the register mean at SS.
* Port registers further than 20 ps from the register mean move to a nearby
  clock net that arrives closer to it (``flow/port_registers.tcl``). This
  brought the core reset synchronizer's first stage from +22.6 ps to +14.6 ps
  after the tree (it had routed at +33.9 ps).
* The stream input class and the partition-input margin stay. The first
  comes from the port budget itself, the second costs 8 buffers and covers
  the gap between the partition's views and flat timing (top_flat_02).

Results
-------

Hold buffers in each class, after the tree stage of each trial, and on the
routed top of top_route_02 for reference:

========================== ============== =============== ===============
class                      top_route_02   scan order only all fixes
                           (routed)       (tree stage)    (tree stage)
========================== ============== =============== ===============
scan inputs                3,607          328             333
scan inputs and logic      125            6               6
register data inputs       986            939             1,000
beat buffer macro inputs   498            496             63
logic inputs               176            246             244
partition inputs           8              6               6
total                      5,400          2,021           1,652
area (um2)                 551            206             168
========================== ============== =============== ===============

With all fixes, the tree stage ended with 23,195 cells (26,950 before), of
which 1,652 are hold buffers (7.1%), setup +31.2 ps SS and hold +14.9 ps FF
before margin, and every port register within 14.6 ps of the mean at SS.
The partition's tree stage inserted 1,425 hold buffers instead of 2,813 and
ended global route with no overflow, setup +16.3 ps and hold +11.1 ps.

Not run here
------------

These trials stop at global route. The routed and signed-off figures come
from the release run.
