Lacerta-MCR design review
=========================

The plan was reviewed before design work began. Concrete cases were worked through it step by step, and its budgets were recomputed. Every fault that could be shown with a failing case was fixed in the plan and is listed below with the test or run that covers it. The bench run names refer to the top-level testbench. The macro area, the outline, the pin counts per edge, the hop-loop margins and the port paths were recomputed as well and hold. They are derived in the plan (Lacerta-MCR design plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A tunnel frame whose list ends in a remote node pruned to nothing, a group miss or a drop sends no beat that ends its handle, so the egress queue never frees the frame buffer.
     - serious
     - Final flag in ``eg_tuser``. A release beat with no bytes is sent when the last node or the whole frame gives no copy.
     - every bench run checks one final beat per accepted handle, and 'lists' and 'punt' drive misses, list errors and punt-full drops
   * - R2
     - Frames of group A wait under back-pressure with root 5. Firmware moves A to node 40 and reuses node 5 for group B, and the waiting frames are copied to B's members.
     - serious
     - Walk fence with a one-bit epoch per lookup, a count of frames per epoch and a done bit. Old nodes are reused only after the fence.
     - 'fence'
   * - R3
     - A core reset returns the acknowledge toggle to the request's value, so the APB side ends a write with OKAY that the core never performed. An APB reset alone starts a request that firmware never made.
     - serious
     - The request and acknowledge are levels of a four-phase handshake, so 0 is the idle state after any reset. Handshake flops on both sides are held in reset while either domain is in reset. The APB side sees a synchronized core-ready level and ends a command with PSLVERR when the core is or goes into reset. A ``CMD`` write that the slave first sees in its access phase, held through an APB reset or started during it, ends with PSLVERR and starts no command on the cleared window.
     - 'reset_core', 'reset_apb', 'reset_both', with a reset in each cycle of the handshake and an access in the first cycle after it, and 'reset_apb' with ``CMD`` writes and read commands held through an APB reset or started during it
   * - R4
     - The source IPv4 is written over APB while remote copies leave, and a copy samples it across the clock boundary with old and new bits mixed. An APB reset zeroes the source address under traffic.
     - serious
     - Every register that the core reads lives in the core domain and is written by a command.
     - 'writes' (configuration change in mid-traffic), 'reset_apb'
   * - R5
     - A core reset in mid-walk finds a clock gate closed, so context 3 stays busy and slot 17 is later given to a second frame. Gated flops stay unknown after the power-up reset.
     - serious
     - Every clock gate's enable is ORed with its domain's reset.
     - 'reset_core' from a random start state, and the four-state simulation after reset
   * - R6
     - A beat taken in the cycle that the ingress enters reset is lost, the parser's next beat is taken as beat 0, and every later header is shifted. A punt message cut before its last beat runs into the next one.
     - serious
     - Port handshake flops take their reset one synchronizer stage earlier. The ingress frames by ``in_tlast`` and drops a lone tail beat. The punt message marks its start (see S4).
     - 'reset_core', with the reset at each beat of an ingress header and of a punt message
   * - R7
     - A local vport streams to 200 remote VTEPs, so the template port is read on every cycle. A template write never gets a cycle and ``apb_pready`` stays low for good. The node port can starve the same way.
     - serious
     - A command that has waited 16 cycles takes the next cycle of its port, and the reader holds for that cycle.
     - 'writes', template and node writes under an all-remote stream with a bound on the APB wait
   * - R8
     - A tunnel frame with one local node and two remote nodes gives three copies but needs four header-store accesses (one write, three reads) in those three cycles.
     - moderate
     - The header slot is read only for a node that still has a local member. Local nodes come first, and a tunnel frame's walk ends at its last local node.
     - 'workload', copy rate with mixed local and remote lists from both arrival kinds
   * - R9
     - A VRRP frame to 224.0.0.18 has no IGMP report behind it, misses the group table and is dropped.
     - moderate
     - A non-IGMP group in 224.0.0.0/24 uses the key (VNI, 224.0.0.0), one flood entry per VNI.
     - 'parsing', link-local frames with and without the flood entry
   * - R10
     - The frame length was taken from a TUSER field that the parser does not send. Tied off, it gives wrong outer IPv4 and UDP lengths and a wrong checksum.
     - moderate
     - The frame length comes from the outer IPv4 total length. ``in_tuser`` carries the handle, source vport and arrival tunnel only.
     - 'parsing', remote copy lengths and checksums against the model
   * - R11
     - Node 7 names itself as next, and every member gets up to 1,024 copies.
     - moderate
     - Bases must rise by at least 224 along a list. The walk ends at the first node that breaks this, before its copies, and the error is counted.
     - 'lists', looping and out-of-order lists with no duplicate copy
   * - R12
     - A 106-byte VXLAN frame (inner header at byte 50) gives a local copy with 8 bytes past the frame's end and an offset beyond it.
     - moderate
     - ``eg_tkeep`` covers only bytes that exist, the offset follows it, and a frame too short for the inner fields is an exception.
     - 'parsing', minimum-size and short frames
   * - R13
     - After a root change a member that moved to an earlier node of the new list gets a younger frame's copy before an older frame's.
     - moderate
     - No change to the design. Order is promised only between frames that looked up the same root, and the specification says so.
     - specification (Lacerta-MCR interface, Egress), and 'workload' checks the order per member within one root
   * - R14
     - Prune and pick directly after the node register need about 720 ps of logic and 146 to 218 um of wire, more than 893 ps.
     - moderate
     - Transport register at the copy builder's input. The latency is planned at 16 of 18 cycles.
     - placed timing run and 'latency'
   * - R15
     - Channels of 4.6 um in the node cluster leave 190 um2 of rows for 500 um2 of bank mux and hold buffers.
     - moderate
     - The cluster is widened to about 175 um with 10 um pin channels, and the bank mux, node register and hold buffers sit in the south band.
     - placement run and its congestion map
   * - R16
     - M6 and M8 are both horizontal and no layer joins them, so the cells are cut off from the M9 supply pins.
     - moderate
     - M7 straps join M6 to M8, and their share of M7 is counted against the byte lanes.
     - sign-off power grid and IR checks

Second review
-------------

The changes that refined the architecture during the design were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A tunnel frame reaches one local node of three members and then a remote node. The walk ends only at the remote node, so the frame needs a release beat after its three copies and takes four egress beats for three copies, a copy rate of 75%.
     - moderate
     - Node bit 245 marks the last local node, where a tunnel frame's walk ends, so its last copy carries the final flag.
     - 'workload', copy rate for tunnel frames
   * - S2
     - The fence read done when the last walk ended, while a remote copy of that walk still waited in the copy builder for its template. Firmware rewrites the template and the copy goes to the new VTEP.
     - serious
     - A frame counts from its lookup until its final beat is taken on egress. The specification states that templates and vport entries removed from every tree are reused only after the fence.
     - 'fence'
   * - S3
     - A second fence written before the first is done flips the one-bit epoch back. New frames join the oldest frames' count, and the second fence reads done while the oldest frames still walk the old list.
     - serious
     - The second fence is held as a request (``fence[1]``) and flips the epoch when the first completes.
     - 'fence'
   * - S4
     - A core reset cuts a punt message after beat 5. The receiver takes the first 12 beats of the next message as the rest of the old one, since the beat count in a descriptor cannot be told apart from header data.
     - moderate
     - ``punt_first`` marks beat 0 of every message, and a receiver that sees it discards an unfinished message.
     - 'reset_core', with the reset at each beat of a punt message
