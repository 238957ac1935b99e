Lacerta-MCR design plan
=======================

Lacerta-MCR is the hairpin multicast replicator of the DPU's virtual switch. It sits between the packet parser and the egress queue behind the 400GbE port. For every tunneled frame it receives the first 128 bytes, strips the outer Ethernet, IPv4, UDP and VXLAN or Geneve headers, looks the inner (VNI, IPv4 group) up in a hashed group table and walks the group's list of member nodes. For each member it sends one copy header to the egress queue, a local vport getting the inner header and a remote VTEP a new outer header. IGMP and malformed frames go to firmware on the punt port, and firmware writes every table over APB.

The block is one flat level, ``mcr``, on ASAP7 at 1.12 GHz (893 ps), with 15 SRAM macros. What is seen at the ports and registers is given in the specification (Lacerta-MCR interface), and this plan describes the design behind them.

Units
-----

Every unit is one module in one file. The wrappers are the only modules that name a macro, an ICG cell or a synchronizer flop.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress
     - ``mcr_ingress``
     - takes the two header beats into a 1,024-bit header register, captures ``in_tuser``, frames by ``in_tlast``, keeps ``in_tready`` on a flop with a skid buffer
   * - decap
     - ``mcr_decap``
     - finds the outer and inner offsets, extracts the key, the 64-byte inner header, the frame length and the entropy hash, and classifies the frame (forward, IGMP punt, exception punt, drop)
   * - punt
     - ``mcr_punt``
     - queues two punt messages and sends them as 17 beats of 64 bits
   * - group table
     - ``mcr_group_table``
     - hashes the key, reads four ways, compares tags and gives the root of the lowest matching way, stamps each lookup with the walk epoch
   * - header store
     - ``mcr_header_store``
     - holds the inner headers of 64 frames in two macros and keeps the free slot list
   * - tree walker
     - ``mcr_walker``
     - runs eight walk contexts, issues one node read per cycle to the oldest ready context, checks the list order, keeps the walk fence
   * - node memory
     - ``mcr_node_memory``
     - holds 1,024 nodes of 256 bits in four banks of two macros, with the bank select and read mux
   * - copy builder
     - ``mcr_copy_builder``
     - registers each node on arrival, prunes the bitmap, picks one member per cycle, builds local and remote copy headers with the IPv4 checksum, sends release beats, drives egress through a skid buffer
   * - template table
     - ``mcr_template_table``
     - holds 256 outer-header templates of 128 bits in one macro
   * - vport table
     - ``mcr_vport_table``
     - holds the attributes and the copy and drop counters of ``LOCAL_VPORTS`` vports in flip-flops
   * - APB registers
     - ``mcr_apb_regs``
     - APB slave with the indirect access window, in the APB clock
   * - table access
     - ``mcr_table_access``
     - carries each command across the clocks and executes it on the table ports in the core clock, holds the configuration registers and the global counters
   * - wrappers
     - ``mcr_sram_256x64``, ``mcr_sram_256x128``, ``mcr_sram_64x256``, ``mcr_clock_gate``, ``mcr_sync``, ``mcr_reset_sync``
     - one macro, ICG or synchronizer each

``LOCAL_VPORTS`` sizes the vport table, its counters, its read muxes and the pruning masks. It moves the cell count more than any other choice. The architecture planned 64 and accepts 32 to 96, with the value fixed at the first synthesis as the one in range that comes nearest the planned 50,000 cells. The first synthesis gave 82,409 instances at 64 and 54,390 at 32, so ``LOCAL_VPORTS`` is 32. After the timing rework of the vport counters the synthesized netlist holds 50,045 instances at 32 (runs, placement 2), which is the planned size.

Data flow of a frame
--------------------

Take a VXLAN frame for VNI 5000 and group 239.1.1.1 that arrived over a tunnel. Its group's list has two nodes. Node 12 is local, with base 0 and members 3, 7 and 20, and has bit 245 (last local node) set. Node 300 is remote, with base 512 and members 512 and 540, and has the last bit set.

The ingress takes beat 0 and beat 1 on consecutive cycles and hands the 128-byte header to decap. Decap finds the inner header at offset ``O`` = 50 (14 bytes of Ethernet, 20 of IPv4, 8 of UDP and 8 of VXLAN), writes bytes 50 to 113 into a free header-store slot, and sends the key (5000, 239.1.1.1) with a small frame descriptor to the group table. The descriptor carries the handle, source vport, tunnel bit, frame length, ``O``, the entropy hash, the slot and, after the lookup, the epoch. The header itself stays in the store.

The group table hits in one way and gives root 12. The frame waits in the frame queue until one of the eight walker contexts is free, and the context then reads node 12. Because the frame came over a tunnel, bit 245 makes node 12 its last node, so the walk ends after one hop. The copy builder registers the node, reads the frame's header slot once, and sends three local copies on three consecutive cycles, to vports 3, 7 and 20. The copy to vport 20 carries the final flag in ``eg_tuser``. The slot is freed after the header read, and the frame leaves its epoch's count when vport 20's copy is taken on egress.

A frame of the same group from local vport 7 walks both nodes. Vport 7 is pruned from node 12, so vports 3 and 20 get local copies. Node 300 then gives two remote copies, each built from its template with the block's source MAC and IPv4 and the entropy source port. The copy to VTEP 540 is the final beat.

Latency
-------

Header in to first copy out must be at most 18 cycles without contention. We plan 16 and keep two cycles for register stages that placement may ask for. Cycle 0 is the cycle in which beat 0 is accepted, and a step that ends at cycle N has its result in a register during cycle N.

.. list-table:: Cycle budget, header in to first copy out (planned)
   :header-rows: 1

   * - step
     - cycles
     - ends at
   * - ingress, beat 1 and the header register
     - 2
     - 2
   * - decap, offsets, then byte-lane extract and key, header-store write
     - 2
     - 4
   * - group table, address register, macro read, tag compare
     - 3
     - 7
   * - first hop, walker address register, macro read, node register
     - 3
     - 10
   * - transport from the node cluster to the copy builder's input register
     - 1
     - 11
   * - copy builder, prune and pick, header and template address, macro read, build and checksum, egress register
     - 5
     - 16

The planned latency is 16 cycles, so the margin is 2 cycles (1.79 ns) against the limit of 18.

A node hop, from the walker's address register to the next address register of the same context, is exactly three cycles. In the first cycle the address register drives the macros. In the second the selected bank is read, and the bank mux feeds the node register. In the third the next pointer passes the list-order check and the context mux into the address register. The testbench measures the hop at the ports, as the spacing of copies from consecutive single-member nodes of one frame and as the latency difference between a member in node 1 and one in node k.

Throughput
----------

A minimum-size VXLAN frame at 400 Gb/s arrives every three cycles (373 Mpps). The ingress takes a header every two cycles (560 Mpps), which leaves a third of its cycles to absorb bursts after back-pressure.

Egress runs at one copy per cycle for nodes of three or more members after pruning, with ``eg_tready`` high. The copy builder takes at most one node or release every other cycle, so a node of one copy and a release beat each take two egress cycles. For example, with 10% group misses among frames of four-member nodes, egress carries about 0.97 beats per cycle (37 beats in 38 cycles). One walker context alone delivers a node every three cycles, which is just enough for three-member nodes. The eight contexts keep the node stream full across short lists, group misses and the copy builder's pauses, and the node queue between walker and copy builder covers the copy builder's latency.

.. list-table:: Port demand at the targets
   :header-rows: 1

   * - port
     - demand
     - capacity
   * - node memory
     - one read per hop
     - one access per cycle
   * - header store
     - one write per frame, at most every other cycle, and one read per node that still has a local member
     - one access per cycle
   * - template table
     - one read per remote copy, up to every cycle
     - one access per cycle
   * - group table
     - one lookup per frame
     - one access per cycle per way

The header store carries the tightest share. Decap writes take at most 1/2 of its cycles, and with three or more members per node the copy builder reads at most one slot every three cycles, another 1/3. That is 5/6 of the port. Decap writes always win, so any three consecutive cycles hold at most two writes and leave at least one for the next node's header read. To use that cycle, the copy builder reads the next node's header while it sends the current node's copies. Decap never waits for a read, so the ingress rate does not depend on the egress side. A node whose local members are all pruned costs no header read, and a remote node never needs one.

Firmware commands share the group, node and template ports with the data path. A command takes a free cycle of its port. After it has waited 16 cycles it takes the next cycle, and the reader holds for that cycle, so an APB transfer never waits without bound. The cost matters only on a port that the data path keeps busy on every cycle, such as the template port under an all-remote stream. A template write needs six APB transfers (four data words, the address and the command), at least 12 APB cycles or 48 ns, which is 54 core cycles. Even if firmware wrote templates back to back and took one cycle in 54 from a saturated port, egress would lose under 2%, and only while firmware writes. A node write needs ten transfers (90 core cycles), which bounds its cost at about 1.1%.

Split horizon
-------------

A frame that arrived over a tunnel must not go back to any remote VTEP, so every remote member is pruned for it. Because local nodes come first in every list, such a walk is over at the last local node. Bit 245 of a node (last local node, see the specification's Member nodes section) tells the walker this at that node.

Without bit 245 the walker learns that the walk is over only when it reads the first remote node, and by then the last local copy has left without the final flag. The frame then needs a release beat. With one local node of three members followed by a remote node, a tunnel frame takes four egress beats for three copies, a copy rate of 75% against the target of one copy per cycle, and it also costs an extra hop. With bit 245 the walk ends at the local node, and the third copy carries the final flag. If firmware leaves bit 245 clear, the walk still ends correctly at the first remote node, with the extra release beat.

Walk fence
----------

Firmware changes a tree by writing new nodes, swinging the group entry to the new root, and then writing the fence. The fence tells firmware when no frame can still use the old tree. The rules seen by firmware are in the specification's Walk fence section. Here is why they have that form.

Each lookup is stamped with a one-bit epoch, and the walker keeps two counts of unfinished frames, one per epoch, each wide enough for every frame that can be in flight. A frame enters its epoch's count at its group lookup and leaves it when its final beat is taken on egress. A fence write flips the epoch, and the fence reads done when the old epoch's count reaches zero.

The count runs until the final beat, not until the end of the walk. A copy can sit in the node queue or the copy builder after the walker has read the frame's last node, and it still reads its template and its vport attributes there. If the fence were done at the end of the walk, firmware could rewrite a template while a queued remote copy had yet to read it, and that copy would go to the new VTEP. For the same reason firmware may reuse a template or vport entry that it removed from every tree only after the fence.

A second fence written before the first is done cannot flip the one-bit epoch again. Consider frames A looked up in epoch 0, a fence that flips to epoch 1, frames B, and a second fence. Flipping back to 0 would merge new frames into A's count, and the second fence would read done when B's count reached zero, even while A still walked the old tree. The second fence is therefore held as a request (``fence[1]`` reads 1) and flips the epoch when the first fence completes. It then covers every frame looked up before it, so further fence writes while one is held add nothing.

Memories
--------

The release withdraws the 256x256 shape, and the technology set-up removes ``fakeram7_256x256`` from the macro list at build time, so no netlist can instantiate it. Every memory is a single-port macro of the release behind its wrapper.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organisation
   * - group table
     - ``fakeram_256x64``
     - 4
     - one way per macro, 256 sets
   * - node memory
     - ``fakeram_256x128``
     - 8
     - four banks of a low half (bits 127:0) and a high half (bits 255:128)
   * - template table
     - ``fakeram_256x128``
     - 1
     - 256 templates
   * - header store
     - ``fakeram7_64x256``
     - 2
     - side by side, bytes 0-31 and 32-63 of each slot

Node memory
~~~~~~~~~~~

The node memory was planned as four ``fakeram7_256x256`` macros, with macro = node[9:8] and row = node[7:0]. It is now rebanked onto eight ``fakeram_256x128`` macros. The bank is node[9:8], the row is node[7:0], and each bank is a low macro for bits 127:0 and a high macro for bits 255:128. A read enables both macros of the selected bank only. A node is written whole, 256 bits in one cycle, so a walk sees either the old or the new node.

Each old macro splits into the two halves of one new bank at the same row. The table maps old node addresses to the new macros. The firmware view does not change, since the node index is still 0 to 1023.

.. list-table:: Node address map, old macros to new banks
   :header-rows: 1

   * - nodes
     - old macro and row
     - bits 127:0, new macro and row
     - bits 255:128, new macro and row
   * - 0-255
     - macro 0, row r = node[7:0]
     - ``u_node_memory.g_bank[0].u_low``, row r
     - ``u_node_memory.g_bank[0].u_high``, row r
   * - 256-511
     - macro 1, row r
     - ``u_node_memory.g_bank[1].u_low``, row r
     - ``u_node_memory.g_bank[1].u_high``, row r
   * - 512-767
     - macro 2, row r
     - ``u_node_memory.g_bank[2].u_low``, row r
     - ``u_node_memory.g_bank[2].u_high``, row r
   * - 768-1023
     - macro 3, row r
     - ``u_node_memory.g_bank[3].u_low``, row r
     - ``u_node_memory.g_bank[3].u_high``, row r

Both latencies are kept because nothing on the hop path changes. The bank and row come from the same address bits, and the two halves of a bank are read in the same cycle with one enable. The 256x128 macro has the same 218 ps read and 50 ps setup as the withdrawn shape, and the same 84 um height with its read pins in the lowest 37 um. The bank mux stays a 4:1 select of 256 bits. The hop therefore stays three cycles and the first copy stays at cycle 16. The rebank doubles the node macros but hardly their footprint, which grows from 133.0 to 133.76 um of width.

Macro area
~~~~~~~~~~

The sizes are those of the release's LEF.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area each (um2)
     - count
     - area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.24
     - 4
     - 2,808.96
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.48
     - 9
     - 12,640.32
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.10
     - 2
     - 3,112.20
   * - total
     -
     -
     - 15
     - 18,561.48

Every macro has its signal pins on one M4 edge, the west edge at R0. Read data lies in the lowest part of the edge (37 um on the 84 um macros), write data above it, and the address, enables and clock at the top. The macros block M1 to M4 only, so M5 and above cross them.

Floorplan
---------

The block is a 4:1 strip with the packet parser on the north long edge and the egress queue on the south. Standard cells and macros fill 52% of the core at the start. With the planned 8,000 um2 of standard cells (50,000 cells at about 0.16 um2 each) and 18,561 um2 of macros, the core is (8,000 + 18,561) / 0.52 = 51,080 um2. At 4:1 that gives a width of 2 x sqrt(51,080) = 452 um and a height of 113 um. The floorplan script did this sum with the synthesized cell area, including the taps it will add and the scan flops' larger area, rounding the height to whole rows and the width to whole sites. For the frozen RTL it gave a core of 446.310 x 112.320 um (50,129.5 um2, 52.00% at the start), and the outline is frozen at those figures (RTL freeze, below). The room left for standard cells is 51,080 - 18,561 = 32,519 um2, so cells fill about a quarter of it on average, more in the south band under the node memory and in the copy builder.

The data flow sets the order of the units from west to east. Firmware and slow-path logic sit at the west end near their pins, the ingress and copy builder lie over their buses, and the lookup and walk take the east end.

.. list-table:: First cut, west to east (planned)
   :header-rows: 1

   * - x (um)
     - north band
     - middle
     - south band
   * - 0-60
     - APB registers, table access, punt queue
     - template macro in the south-west corner, vport table and counters
     - template macro, vport table and counters
   * - 60-220
     - ingress registers and decap, under the ingress pins
     - header store, two macros back to back, pins facing out
     - copy builder and egress registers over the egress pins
   * - 220-278
     - group table, four macros in a 2 x 2 stack on the north edge, abutting the node memory
     -
     - group compare, frame queue
   * - 278-452
     - node memory, eight macros in four facing pairs on the north edge
     -
     - walker contexts, bank mux, node register, node queue

.. list-table:: Macro placement (planned, for a 452 x 113 um core)
   :header-rows: 1

   * - macros
     - orientation
     - x (um)
     - y (um)
   * - node memory, bank k = 0 to 3
     - low MY, high R0
     - pair k from 278.24 + 43.44k, flush with the east edge
     - 29.0-113.0, flush north
   * - group table, ways 0 and 2 (west), 1 and 3 (east)
     - west MY, east R0
     - 234.8-278.2, abutting the node memory
     - 26.8-113.0, flush north, ways 0 and 1 on top, the rows 2.16 um apart
   * - header store, low and high
     - low R0, high MY
     - 106.75-173.25, back to back, centred on x = 140
     - 33.1-79.9
   * - template table
     - MY
     - 0-16.72, flush west
     - 0-84.0, flush south

Each node bank is a facing pair, low macro mirrored (MY) and high macro at R0, so both pin edges face a 10 um channel between them. A pair is 16.72 + 10 + 16.72 = 43.44 um wide, and the pairs abut back to back, since their back edges carry no pins. Four pairs take 173.76 um, and the hop loop stays inside this cluster of about 175 um. The channels are for pin access only and carry a soft placement blockage. The bank mux, node register and hold buffers sit in the 29 um south band below the macros, within about 60 um of every read pin. The group table pair faces a channel the same way. The two header-store macros stand back to back instead, with their pins facing out: each has 523 pins, the 256 read-data pins on consecutive M4 tracks, and facing into one 10 um channel their 512 read nets met only about 192 M6 tracks across it. Global routing of the clock tree 3 database, with the channel, still had overflow after 22 extra iterations (runs, First full pass).

The template macro was first planned on the south edge at x = 60 um. The strip west of it then became a pocket 60 um wide that the placer filled with copy-builder logic, and the header and template read data crossed the macro on M6 to reach it. A global-routing probe of placement 5 (``make congestion-probe``, ideal clocks) left 3,365 of overflow, 1,427 of it in that corner. With the macro flush in the south-west corner the probe left 852 (placement 6), so the macro now sits there, and the punt and APB pins move up the west edge above it (runs, Congestion probes).

Macros keep R0 or MY so that their pins face their logic. Every macro sits flush with a core edge or at least 14 um from one, so that every row segment still gets taps, and a halo of 2 um keeps cells off the other macro edges.

The 512-bit byte lanes of ingress and egress run north to south beside the header-store macros and over them on M5 and M7. Both buses use the same west-to-east lane order, so each byte lane runs straight from the north edge to the south edge.

.. list-table:: Pins (planned)
   :header-rows: 1

   * - edge
     - pins
     - count
     - order
   * - north, x 60-220
     - ingress
     - 540
     - ``in_tvalid``, ``in_tready``, ``in_tlast``, ``in_tuser[0:24]``, then ``in_tdata[0:511]`` west to east
   * - north, centre
     - core clock and reset
     - 2
     - ``clk``, ``rst_n``
   * - south, x 60-220
     - egress
     - 636
     - ``eg_tvalid``, ``eg_tready``, ``eg_tlast``, ``eg_tuser[0:56]``, then byte lanes 0 to 63 west to east, each lane's eight ``eg_tdata`` bits followed by its ``eg_tkeep`` bit
   * - west, above the template macro, south to north
     - punt, then APB
     - 68 + 87
     - ``punt_valid``, ``punt_ready``, ``punt_first``, ``punt_last``, ``punt_data[0:63]``, then the APB control, address and data pins
   * - east, below the node memory
     - scan
     - 33
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for each chain

The long edges carry their pins on M5 at an average pitch of 0.30 um (north) and 0.25 um (south), about one pin per five to six M5 tracks. The short edges use M4.

Spare cells
~~~~~~~~~~~

The block carries spare cells so that a late functional fix can be made in metal alone, with the base layers of the release unchanged. They are added after global placement (flow/scripts/spare_cells.tcl), before the placement repairs, and legalized with the rest.

There are 64 groups of 18 cells, 1,152 cells in all, which is about 1.5% of the 75,000 cells of a final database. Each group holds the mix below. The kit has no 2:1 mux, so a group carries an AO22x1, which forms one with one of the group's three inverters on the select.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - INVx2
     - 3
     - inversion, mux select
   * - BUFx2, BUFx4
     - 1 each
     - buffering at two drive strengths
   * - NAND2x1, NOR2x1
     - 2 each
     - general logic
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - complex gates
   * - AO22x1
     - 1
     - 2:1 mux with an inverter
   * - XOR2x1
     - 1
     - parity, compare
   * - SDFHx1
     - 2
     - state, on ``clk``
   * - TIELOx1
     - 2
     - ties for the group's inputs

Every input is tied low through the group's two TIELOx1 cells and every output is open. The gates, ties and tie nets are dont_touch, so no repair sizes, buffers or removes them. The flops are not dont_touch, since a dont_touch flop stops the tree builder. They hang on ``clk``, so the tree builder balances them with the register tree, and a fix that uses one needs no new clock wire. Their SI and SE are tied low, so they stay out of the scan chains, and the project's scan checks count them apart by name (``spare_<group>_flop_<index>``).

The groups follow the logic. The core is cut into 16 by 4 tiles of about 27.9 x 28.1 um. Each tile gets a share of the 64 groups in proportion to the standard-cell area that global placement put in it, rounded by largest remainder, and its groups sit side by side at the area-weighted centre of that logic. On placement 14's global placement the south band of the vport table, the copy builder and the walker gets two groups a tile along its whole length (one to three), the north band of ingress and punt logic two or three, and the middle rows two where logic lies between the macros. The template table's corner on the west edge and the tiles that are mostly macro get none. Legalization then spreads a group over a few rows. The integration notes list each group's place on the release database, and the spare cells count against utilization like any other cell.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - ``clk``
     - 0.893 ns
     - everything but the APB slave
   * - ``apb_clk``
     - ``apb_pclk``
     - 4.0 ns
     - ``mcr_apb_regs`` and the APB side of ``mcr_table_access``

The two clocks are asynchronous, and every crossing lies in ``mcr_table_access``. A command crosses as a four-phase handshake: a request level goes through a two-flop synchronizer, with its table, index and data held stable while it is high, and an acknowledge level comes back the same way with the read data held behind it. Both levels return to 0 before the next command. A toggle handshake was planned first, but a reset of one side clears its toggle, and the other side then reads that change as a request or an acknowledge. With levels, 0 is the idle state after any reset. Each domain's reset is synchronized into the other domain for the handshake flops, and the APB side sees a synchronized core-ready level. The core takes the APB side's early port reset, so it stops taking commands before the APB window is cleared one APB edge later. Its two-flop synchronizer passes that reset within three core edges, and one APB period at 250 MHz holds about four core periods, so ``apb_pclk`` may run slower than 250 MHz but not faster. Every register that the core reads lives in the core domain, so an APB reset changes no core state.

Every crossing path and every asynchronous input carries a ``set_max_delay`` of one core period (0.893 ns) instead of a clock-group exception. The held data must settle before the level that announces it has passed two synchronizer flops, and one core period keeps these wires short and still timed.

Clock trees
~~~~~~~~~~~

The core clock enters on the north edge at the middle of the strip and the APB clock on the west edge. Synthesis gives each enable one clock gate, and the widest of them drove over 1,000 flops across 190 um from one ICGx1, so the tree below a gate was as deep as the tree above it. Before the tree is built, each gate's flops are cut in halves along their longer side until a cluster holds at most 32 flops within 24 um, and every cluster after the first gets its own copy of the gate (same clock, enable and test enable) at its centre, ICGx1 to ICGx3 by load. The 231 gates of placement 9 became 910. The tree builder takes the gates as macro sinks, in clusters of up to eight within 40 um, and the free registers in clusters of 12 within 25 um, with a BUFx24 root, BUFx16f to BUFx6f buffers every 50 um, LVT only, and wires estimated on M5 (19 ohm/um against the platform's default of 51). Each clock's flops are then held in a band at both corners, centred on the clock's median arrival and as wide as its skew figure below less a guard for the step from estimated to extracted clock wire, 13 ps at SS (two standard deviations of the clock wire fit below) and 8 ps at FF (0.6 of that). For the core clock the band is 67 ps wide at SS and 42 ps at FF. A flop net whose mean lies above the band at either corner is hung again from an earlier net of its clock's ungated tree, by the clock pin of the gate above it or else by the input of its driving buffer, through a chain of BUFx12 whose first buffer sits beside the tapped net's driver, so that the tapped net gains a pin and no wire. It is timed and hung again, up to four times, while its mean lies more than 10 ps from the median at SS. A net under the band gets a chain of BUFx4f (19 ps a stage at SS, 11 ps at FF) in front of its driver, or behind a buffer of its own where the net also drives other clock cells, with the stage count that leaves it nearest the band at both corners, in four passes timed again between them. The balance runs on the bare tree and again once the macros are hung, since each macro's chain loads the net that it taps. The earlier balance lifted every early net to the 99th percentile of the arrivals at SS and judged SS alone. That raised the mean by about 20 ps, left a few register leaves some 30 ps above the rest, and gave the APB tree no balance, so three APB flops behind a wire repeater came 62 ps after the other 317 (runs, Run 20). Delaying whole gate branches instead, by 60 ps steps, left 76 to 109 ps of skew on final 7 and final 8 (runs, Run 12; Run 13). Once built, the tree is timed with clock wire at 18 ohm/um and 0.18 fF/um, the figures that fit route 13b's extracted flop arrivals best (-1.9 ps on average, 6.6 ps standard deviation); the placement stages' 32.8 ohm/um made long branches too slow, so the balance delayed the nets near the root too much and 263 port registers came out late (runs, Run 14). Before the first balance, and again after the last, every load pin of a clock net (register, clock gate, tree buffer or macro) whose edge is slower than 60 ps at SS on the estimate gets a buffer shared with the slow pins of its net within 30 um, at their centre, or halfway from the net's driver where the centre lies more than 30 um from it, in up to three passes. The builder leaves level nets long enough that a global route of them put some leaf buffers' inputs at 379 ps of slew at FF (runs, Run 28; Run 29). After the first setup repair, a register whose setup fails is clocked later, by BUFx4f chains of 19 ps a stage, as far as the paths it launches allow with 15 ps to spare; registers on port paths and the macros keep their clocks, and setup repair runs again before hold repair (useful skew, runs, Run 14). The SRAM macros are taken off the tree while it is built and hung afterwards, each on the ungated net that brings its clock pin to 10 ps under the flops' mean latency, or earlier where its read data need it: a macro whose read paths have less setup margin than its inputs on the placed database (ideal clocks) is clocked earlier by half the difference, at most 150 ps. This is what the hop loop asks for: on final 7 the node memory's upper macros had 169 to 399 ps of margin on their inputs and -107 to -7 ps on their read data. No macro is clocked after its flops' mean by more than the offset below, since a macro clocked after its flops loses hold on every input; one clocked early only spends setup margin on its inputs, which sign-off times.

The targets follow from three margins.

- Skew. Sign-off holds every register on a port path within 5% of the period (44.65 ps) of the clock's mean arrival, and the port registers lie along the whole strip, so the whole tree is held within 40 ps of its mean, 80 ps from earliest to latest at SS. The fast corner scales cell and wire delay by about 0.6, which gives 50 ps.
- Insertion delay. OCV of 5% applies to the launch and capture clock paths below their common point, which for flops in different parts of the strip is near the root. The derate then costs up to a tenth of the insertion delay on such a path, and at 450 ps that is 45 ps, the 5% of the period that placement may leave short before the RTL is cut. At FF the same tree gives about 280 ps.
- Hold. With 50 ps of skew at FF and 8 ps of uncertainty, a path between the earliest and the latest branch needs at most about 60 ps of hold delay, two of the HB delay cells.

The macro offset, how late a macro may be clocked after the flops' mean, stays at 30 ps, and the APB clock, whose ports have 2 ns outside, keeps 60 ps of skew for its hold margin. The project's clock tree check (``make clock-tree-check``) measures these figures on the final layout with extracted parasitics. Insertion delay is the mean latency of the rising edge at the flops' clock pins from the clock port, skew is the largest minus the smallest such latency, each taken less the useful-skew delay described below, and the macro offset is how far the latest SRAM clock pin lies after the flops' mean (the check also prints how far the earliest lies before it).

Useful skew clocks some registers late on purpose, and the skew target is there to bound the spread that nobody planned. The check therefore subtracts from each flop's latency the delay of the useful-skew buffers on its clock path (the tree stage's ``clkbuf_skew_*`` and the ECO's ``clkbuf_port_skew_*``), measured from input to output at each buffer, before it takes the skew. In return it holds each planned offset to the delay that its stage chose for it: the number of BUFx4f stages times the delay planned for one stage, which is 19 ps at SS for the tree stage (its step) and 20 ps for the ECO, and 11 ps at FF for both (the ECO's measured 10.3 ps, rounded up). A flop's useful-skew buffers may add at most 10 ps more than that (the useful-skew offset in the table below). This is the smallest margin that either stage keeps around the delay it chooses. The tree stage leaves 15 ps of setup on the paths that the delayed register launches, and the ECO keeps the register's nominal arrival 10 ps inside sign-off's port bound and its hold slack 10 ps above the planned delay. A chain that adds less than planned spends none of these margins. Its register simply gains less setup than was planned, which sign-off times, so the check prints the shortfall and does not judge it. For example, a register behind three tree-stage buffers is planned 57 ps late at SS and 33 ps at FF, and its buffers may add at most 67 ps and 43 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay
     - skew
     - macro offset
     - useful-skew offset
   * - ``core_clk``
     - SS
     - at most 450 ps
     - at most 80 ps
     - at most 30 ps
     - at most 10 ps over planned
   * - ``core_clk``
     - FF
     - at most 280 ps
     - at most 50 ps
     - at most 30 ps
     - at most 10 ps over planned
   * - ``apb_clk``
     - SS
     - at most 350 ps
     - at most 60 ps
     -
     -
   * - ``apb_clk``
     - FF
     - at most 220 ps
     - at most 60 ps
     -
     -

The first full pass was built for looser figures (540 ps and 120 ps at SS) and missed even those: 641.4 ps of insertion and 197.7 ps of skew on final 6, with 277 ps of clock slew on gated branches at TT. Clock tree 10, with the gate copies, read 513.8 ps and 121.6 ps at SS on estimated parasitics (runs, Clock tree with gate copies). With the early gate branches delayed, the final database of run 11 (final 7) reads 463.6 ps of mean insertion and 76.3 ps of skew at SS, 292.7 ps and 63.9 ps at FF, with the macros up to 50.9 ps from the flops' mean at SS, on the flow's extraction (runs, Run 11): skew at SS meets its figure, the rest miss by 13 to 21 ps. Final 8 (run 12) was built on placement 12, whose tree as the builder leaves it spans 444 to 603 ps at SS, and with the same balance it reads 486.3 ps and 108.5 ps at SS and 304.1 ps and 56.0 ps at FF, with the macros clocked up to 161.1 ps before the flops' mean and at most 14.1 ps after it (runs, Run 12). Balancing leaf branches as well as gates is still to be done: two finer balances probed on placement 12 widened the spread. Final 9 (run 14), with every flop net balanced on the fitted clock wire, reads 458.3 ps of mean insertion at SS and 292.3 ps at FF; its port registers lie within 22.6 ps of their mean at SS on signoff's count, and its largest less smallest latency (166.5 ps at SS) now includes the registers that useful skew clocks up to 190 ps late on purpose (runs, Run 14). The check also prints each flop's latency less the delay of the useful-skew buffers above it: on final 12 and final 13 the core tree then spreads 66 ps at SS, within its figure, and 65 ps at FF, over it, with a mean of 458 ps at SS, and three APB flops behind a wire repeater and a slew buffer set that tree's 87 ps (runs, Run 20). Judged that way, final 15 (run 23) meets the skew figure at SS (66.0 ps) and the useful-skew offset at both corners (at most 7.9 ps over planned at SS and 3.4 ps at FF, over 155 delayed flops, with chains up to 10.8 ps short of plan), and misses four figures: insertion delay at SS (458.2 ps) and FF (292.3 ps), skew at FF (64.7 ps) and the APB clock's skew at SS (87.0 ps). The band balance was run on placement 14 as clock trees 18 to 20, and clock tree 20, the balance described above, reads at the tree stage on estimated parasitics 410.3 to 473.5 ps at SS (mean 439.4 ps) and 255.0 to 295.8 ps at FF (mean 276.6 ps) for the core clock and 39.5 ps of APB spread at SS, where the same stage with the earlier balance (clock tree 13) read 456.7 to 511.6 ps (468.4 ps), 274.4 to 334.6 ps (291.9 ps) and 103.4 ps. It has not been routed, so the check has not judged it.

Resets
------

The effect and the minimum length of each reset are given in the specification's Resets section. This section explains how the design meets them.

``rst_n`` and ``apb_presetn`` are asynchronous at their ports. Each passes through its own ``mcr_reset_sync`` of three flops in its clock, and the logic behind it resets synchronously, because the scan library has no flop with an asynchronous reset. The first two flops form the synchronizer proper, and the third delays the main reset by one edge. The port handshake flops (``in_tready``, ``eg_tvalid``, ``punt_valid``) are in reset while either the second or the third flop shows reset, and the rest of the domain follows the third alone. After ``rst_n`` falls, the port flops are cleared at the third ``clk`` edge and the rest of the core at the fourth. After it rises, both leave reset together after the third edge.

The early port reset closes a hazard at the ports. If a port could accept a beat in the cycle that the logic behind it enters reset, that beat would be lost, and the next beat from the parser would be taken as the start of a header. With the port flops one edge ahead, no port accepts or offers a transfer in that cycle. The ingress also frames by ``in_tlast`` and drops a lone tail beat, and each punt message marks its first beat with ``punt_first``, so both sides recover after a reset in mid-transfer.

A clock gate whose flops have a synchronous reset has its enable ORed with its domain's reset, so those flops see the reset. Gates over flops without a reset leave the reset out, since the reset net crosses the die and the gate's enable is timed against its early clock. The handshake flops on both sides of ``mcr_table_access`` are held in reset while either domain is in reset. The minimum length of 16 ns, 16 ``clk`` cycles and 4 ``apb_pclk`` cycles is long enough for one domain's reset to pass its own synchronizer, cross the two-flop synchronizer into the other clock, and clear the handshake there. At 250 MHz the four APB cycles take 16 ns. With a slower ``apb_pclk`` a 16 ns reset could pass the APB side's synchronizers unseen.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - ``func``
     - ``core_clk`` 0.893 ns, ``apb_clk`` 4.0 ns
     - ``scan_en`` = 0
   * - ``shift``
     - both at 10 ns (100 MHz)
     - ``scan_en`` = 1, ``rst_n`` = ``apb_presetn`` = 1

Every flop is scanned. Synthesis maps flops to ``DFFHQNx1``. The flow swaps them for ``SDFHx1`` at the floorplan and, after global placement, stitches 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) in placement order. The scan flops have a QN output only, so every flop inverts the bit it passes on, and a bit that has passed an odd number of flops comes out inverted. Chains never mix the two clocks, so no lockup latches are needed. The chains are shared between the clocks in proportion to their flops and balanced within each clock. The APB domain holds about 2% of the flops (planned) and gets one chain (chain 15), and the core gets the other 15.

All scan pins lie on the east edge, in the band below the node memory, so every chain starts and ends there. The stitch gives each chain a lane along the whole strip and runs the chain out and back inside it:

1. The flops of one clock are cut into slices 40 um wide in x. Inside each slice they are ranked by y, and the rank divided by the slice's flop count gives each flop a lateral position between 0 and 1.
2. Sorted by that position, the flops are cut into equal chains, so chain k takes roughly the k-th fifteenth of every slice from the bottom. Near the east end the 15 core lanes share the 29 um band below the node memory, and west of the group table they spread over the full height.
3. The lower half of each lane is ordered from the east edge westward and the upper half from the west end back east. Inside each 8 um of x, the flops behind one clock gate follow each other, and the gates keep one order that reverses every 8 um. Within a gate's flops the order sweeps up and down in windows 2 um wide.
4. Where a chain would start or end on a synchronizer's first stage, that flop trades places with its nearest neighbour in the chain.

Grouping by clock gate is there for hold. The tree gives each gate's branch its own latency, up to about 40 ps apart at FF, so a short hop from one branch to another needs hold buffers, while a hop inside one branch almost never does. Without the grouping, 7,997 of the 14,267 hops crossed branches, and hold repair after the tree needed 9,572 buffers and still left -69.2 ps. With it, 4,294 hops cross, the chains carry about 60% more wire, and the repair needs 1,725 buffers (runs, Scan chain ordering).

For example, chain 0 starts at ``u_copy_builder.m_word[125]`` at about (408, 15) um, runs west along the bottom of the strip and comes back just above, ending at ``u_copy_builder.m_word[133]`` about 1 um from where it started. Every core chain's ends lie within about 60 um of its pins. A chain whose lane leaves the south band jumps once each way, by up to about 100 um, past the group table's west edge, and the lanes of chains 5 to 9 jump across the header store. Chain 15 holds the APB flops, which lie between x = 25 and 225 um, so its ends are about 280 um from its pins. Its ports are timed on ``apb_clk`` (4.0 ns) in ``func``, which leaves over 3 ns for that wire. The pins keep their order (``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` from the south), since the lanes leave the east end in the same order.

The last flop of each chain drives ``scan_out`` through a buffer of its own, and the placement stage's port buffering puts a buffer next to every ``scan_in`` and ``scan_out`` pin. ``scan_en`` reaches the flops through a tree of buffers that the flow builds itself, 16 loads a buffer, grouped by location (runs, Scan chain ordering).

Clock gating
------------

Clock gating uses ``mcr_clock_gate`` around the ASAP7 ICG (``ICGx1_ASAP7_75t_L``), with its test enable on ``scan_en``, so every flop shifts in ``shift``. Gates are placed where they save power: the per-context walker state, the vport counters (64 vports x 2 x 32 bits, mostly idle), and the wide pipeline registers of units that are often idle. The enable path is timed against the ICG's own setup at the gate, which sees the clock earlier than the flops below it, so each gate is placed next to its flop group. Where the exact load condition comes late in the cycle (the copy builder's pick and candidate registers, behind the member tree, and the punt send register, behind ``punt_ready``), the gate opens on a wider condition taken from registers, and the late condition selects in the data path. Clock tree 3 showed those enables 188 to 421 ps short at SS (runs, Clock tree runs).

Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry power only. The grid is sized from where the current is drawn. On the workload run at TT the block takes 60.7 mW, or 86.7 mA on each rail at 0.7 V. The 15 macros draw 47.6 mW of it, each at its Liberty power of about 3.2 mW, which lies above the 2.5 mW that the specification gives a macro at the full access rate. Spread over their own area this gives the densities below, and the standard cells add 13.2 mW.

.. list-table:: Current per area by region (workload run of final 6, TT)
   :header-rows: 1

   * - region
     - current (uA/um2)
   * - group table, four macros of 16.72 x 42 um
     - 6.4
   * - node memory and template macros, 16.72 x 84 um
     - 3.2
   * - header store, two macros of 33.25 x 46.8 um
     - 2.9
   * - standard cells, densest 20 um tile
     - 1.6
   * - standard cells, typical tile
     - 0.5 to 1.0

The east half, from the group table on, draws two thirds of the current. Static drop is at most 3% per rail (21 mV), and we design for 2.5% (17.5 mV) so that routing and the ECO can still add cells.

Feed points
~~~~~~~~~~~

The requirements and the architecture name no package. We take a flip-chip array of 50 um pitch with 25 um pads, a usual size for fine-pitch copper pillars, with VDD and VSS in a checkerboard. The block (450.63 x 116.64 um) then holds 9 columns and 2 rows of bumps. We place the array symmetrically, with columns at x = 25.315 + 50 i um (i = 0 to 8) and rows at y = 33.32 and 83.32 um. VDD takes the bumps where i plus the row number is even, so each net has 9 bumps carrying 9.6 mA each on average, and more in the east half. A coarser array, such as 150 um solder bumps, would give the block one or two bumps a net, and the chip would then have to bring the supply down at least at these points through its redistribution layer.

A pad ties down every M9 strap of its net that runs beneath it, and each such strap crosses an M8 strap of the same net every 5.4 um. Signoff's sources are those crossings that lie whole inside a pad (centres within 11.4 um of the bump), 13 or 14 for each bump, 123 for VDD and 122 for VSS. The old M9 straps, 43.2 um apart for each net, would have reached only 7 of the 18 pads.

Layers
~~~~~~

.. list-table:: Grid by layer (widths and pitches in um, pitch for each net)
   :header-rows: 1

   * - layer
     - width
     - pitch
     - where
     - share of the layer's tracks
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
     -
   * - M5
     - 0.12
     - 10.8 over logic, 5.2 over node and group-table macros, 10.7 over the header store, and a pair at each rail end
     - north-south
     - 6.4% (4.2% south of the header store)
   * - M6
     - 0.288
     - 10.8 over logic, 5.4 over every macro
     - east-west, each strap under an M8 strap of its net
     - 9.3% (7.2%)
   * - M7
     - 0.288
     - 21.6 over logic, 10.8 over the group table, one pair over each node macro, two over each header-store macro
     - north-south
     - 4.5% (3.8%)
   * - M8
     - 1.6
     - 5.4
     - east-west, VSS and VDD 2.7 um apart
     - power only
   * - M9
     - 1.6
     - 5.4
     - north-south, the block's supply pins
     - power only

A strap pair (VSS and VDD) takes 8 M5 tracks, 12 M6 tracks (6 for each strap) or 12 M7 tracks. The previous grid, with M5 and M6 every 5.4 um and 0.544 um M7 straps every 21.6 um, took 7.1%, 14.2% and 5.9% of the M5, M6 and M7 tracks, 7.0%, 14.1% and 6.6% south of the header store, where global routing overflows most. The grid stage prints the share for each layer.

M6 and M8 both run east-west. Each M6 strap lies exactly under an M8 strap of its own net, so the M7 strap that crosses them joins the two with stacked vias and carries no current along its length. M7 is then needed only often enough for M6 to reach it, and M6 only often enough for M5 to reach it. Over the macros, whose current density is two to four times that of the logic, M6 straps come twice as often, and so do M5 straps over the node and group-table macros. Each macro has its own M7 straps, so that no macro depends on where a block strap happens to cross it.

Planned drop for each stage of the lower grid, from the current densities above, the strap resistance (M5 3.9, M6 1.3 and M7 0.7 ohm/um) and the via arrays:

.. list-table:: Planned drop, mV
   :header-rows: 1

   * - stage
     - group table
     - densest logic
   * - rail or macro M4 stripe to M5, and its vias
     - 0.2
     - 0.5
   * - M5 to M6
     - 0.5
     - 1.0
   * - V5 array (8 cuts)
     - 0.3
     - 0.3
   * - M6 to M7
     - 0.7
     - 1.3
   * - V6 and V7 arrays (16 and 84 cuts)
     - 0.2
     - 0.2
   * - M8 and M9 to the bump
     - about 2.5
     - about 2.5
   * - total
     - about 4.4
     - about 5.8

The last row is the mesh. For each net it has 1.35 ohm per square in each direction (0.401 ohm per square, 1.6 um of metal in every 5.4 um), and a bump of 11 mA serving a disc of about 43 um radius, fed over about 10 um, sees I R / 2 pi (ln(43 / 10) - 1/2), or 2.3 mV. A large clock buffer draws about 50 uA from one point of its rails, and adds 3 to 5 mV on top of the logic figure where it sits halfway between two M5 straps.

Rails and macros
~~~~~~~~~~~~~~~~

Rows stop 2 um short of every macro, so a macro cuts each rail beside it into segments. A segment whose end lies between two M5 straps is fed from one end only. The grid script reads every row's ends and puts an M5 strap pair just inside each end, unless a logic pair already lies within 1.5 um of it. On the current floorplan that adds 13 pairs, including both ends of every 6 um row segment in the macro channels.

Inside each macro, M5 strap pairs sit 0.4 um from both ends of the M4 supply stripes, so every stripe is tied at both ends. The block grid keeps a 2 um halo on the macro's pin edge only. A halo on the back edge would remove the edge straps of the macro that abuts there, and a halo above and below the macro once took the via stacks off the rail along the top of the next row. In final 6 that rail, under the header store, had its nearest via stacks 75.6 um apart and set the worst VSS drop (40.0 mV with the macros at their Liberty power).

The platform's via rules for 0.288 um straps make a few long bar cuts (two on V5, four on V6). The grid uses arrays of single cuts instead, 8 on V5 and 16 on V6, so that the kit's resistance per cut (11.8 and 8.2 ohm) applies to each of them. V6 cuts stay at least 45 nm apart, as the GDS rules need, and the M8 to M9 vias keep a 114 nm cut pitch for the same reason.

On the final 6 layout with this grid, signoff reads 1.16% on VDD and 1.03% on VSS, both at large clock buffers of the register tree (runs, Power grid).

Timing
------

Setup is closed at SS, 0.63 V, 100 C, with 5% OCV on cells and nets and 27 ps uncertainty, so 866 ps of each cycle is usable. Hold is closed at SS and at FF (0.77 V, 0 C) with 8 ps uncertainty. The macros have a typical view only, so their paths carry a 10% derate, and their read data is 218 ps after the clock, 240 ps with the derate. Figures that rest on these macro views are estimates.

Repair runs at placement, after the tree, on global-routing parasitics and, last, on the routed database in three ECO rounds, each on the extraction of the layout before it, each aiming setup at +10 ps. A net that repair changes is timed on a re-estimated wire until it is routed again, and no round after the last corrects that; where a move puts a pin on a net that the SPEF does not describe (a pin swap, a clone, a new buffer, a removed one), the timer gives that pin no wire at all. The first two rounds repair with every move, and the third resizes cells and swaps their threshold voltage only, so that its edits are ones that its parasitics still describe: on final 13 the second and then last round swapped the inputs of a gate on the hop loop's path and timed that stage 32.3 ps faster than the extraction of its result, which read +1.9 ps (runs, Run 21). On final 10 the last round read +10.1 ps on its own timing and -3.5 ps extracted: its one edit on the failing path, a pin swap at the end of a 93 um net, gained 4.3 ps of the 17.9 ps that the estimate promised. Aiming the last round at +25 ps (run 16) made the same pin swap on that path, which rerouted read -5.0 ps, and without pin swaps the repair found nothing on that path, whose cells are at their largest sizes; the path needed a buffer on that net or a later clock on its port register (runs, Run 15). The last round now clocks a port register later where its setup is short of the margin: behind one or two BUFx4f, with its nominal arrival kept 10 ps inside sign-off's port bound (5% of the period either side of the port registers' mean) at SS and FF, 15 ps left on the paths that it launches and its hold margin kept. On final 12 it put the two punt output registers behind one buffer, 14.6 ps above the mean at SS, and their path went from -3.5 ps to +11.7 ps; the worst setup is then the hop loop's +0.9 ps, which the ECO does not touch (runs, Run 18). The ECO also resizes to BUFx12f every clock buffer whose sinks see more than 60 ps of slew at SS, which took final 9's one slow clock pin (68.8 ps at TT against sign-off's 60) to 41.7 ps at worst on final 10.

The paths to watch are the hop loop's three stages, the 224-bit prune and priority pick, the checksum tree and header mux at the south edge, the decap offset chain, the 64-way vport attribute read, and the port paths. A path that placed timing at SS (with scan flops, clock gates, OCV and uncertainty) shows more than 5% of the period (45 ps) short is cut in the RTL rather than left to repair.

Hop loop
~~~~~~~~

The estimates below use SS figures from the libraries (about 70 ps clock to output and 30 ps setup for a flop, 40 ps per mux or buffer level) and about 0.7 ps per um of buffered wire, with 5% added to cells and wires. The address pins sit at the top of the macros, so the address crosses the macro height as well as half the cluster.

.. list-table:: Hop loop at SS, per stage (planned)
   :header-rows: 1

   * - stage
     - path
     - estimate (ps)
     - margin (ps)
   * - address
     - address register, two fan-out levels to eight macros over about 170 um, macro setup (55 with the derate)
     - 340
     - 525
   * - read
     - macro read (240 with the derate), 50 um to the pair's mux, 4:1 bank mux, 90 um to the node register, setup
     - 455
     - 410
   * - next pointer
     - node register, list-order and last checks, oldest-first pick of eight contexts, 10-bit select, address register setup
     - 505
     - 360

Every stage keeps more than 350 ps of its 866 ps, so the loop can absorb routes well beyond these lengths.

Port budgets
~~~~~~~~~~~~

Ports with a budget of 360 to 490 ps go straight into a flop near their pins or come straight from one. The figure left inside is the period less the outside budget and the setup uncertainty. For an output it must also cover the clock tree's insertion delay to the port flop, so these flops sit on short branches near their pins.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - budget outside (ps)
     - left inside (ps)
   * - ingress ``in_*``
     - ``core_clk``
     - 360
     - 506
   * - egress ``eg_*``
     - ``core_clk``
     - 400
     - 466
   * - punt ``punt_*``
     - ``core_clk``
     - 490
     - 376
   * - APB ``apb_*``
     - ``apb_clk``
     - 2,000
     - 1,973
   * - ``rst_n``, scan ports in ``func``
     - ``core_clk``
     - 446
     - 420
   * - every port in ``shift``
     - both, 10 ns
     - 4,000
     - 5,973

Vt mix
------

SLVT cells may be at most 28% of cells, and LVT is unrestricted. Synthesis maps to LVT only, and timing repair may swap cells to SLVT on critical paths. The share is counted on the placed and the final design.

RTL freeze
----------

The RTL is frozen at aed6919 (the clock-gate enables and the punt output register were its last changes, each with its reason in runs, First full pass). From here an RTL change needs a reason from a report, a review or a failing test. The outline is frozen with it (``frozen_core_um`` in ``flow/settings.tcl``):

.. list-table::
   :header-rows: 1

   * - outline
     - width
     - height
     - area
   * - core
     - 446.310 um
     - 112.320 um
     - 50,129.5 um2
   * - die
     - 450.630 um
     - 116.640 um
     - 52,561.5 um2

The core holds the synthesized cells (7,506.6 um2 with taps and scan flops) and the macros (18,561.5 um2) at 52.00%. The die adds 2.16 um on every side.

The first change after the freeze was made for the path from the template table's ``done_q`` or the copy builder's ``c_header_pending`` through the header and template grants, the address stage's move and ``c_fire`` to the copy builder's candidate register. Placement 4 left -42.0 ps on it, and with the cells spread for routing it stayed at -205 to -228 ps on three floorplans (placements 5, 6 and 7, runs, Congestion probes), about 400 ps of it in wire buffers between the header store, the template macro and the candidate flops. No floorplan brings those three together, so the pick stage now emits into a one-entry skid behind the address stage and decides from the skid's registered state alone. The grants, the egress ready and ``r_free`` no longer reach ``c_fire``, ``c_load`` or the candidate register. The skid costs 74 flops and a clock gate, keeps the order of copies and one copy per cycle, and leaves every bench figure unchanged (runs, Bench, mutants and coverage). On the floorplan of placement 6 it took the worst slack at placement from -228.1 to -99.7 ps (placement 8), where the worst paths are now the walker's read pointer into the copy builder's transport register and the pick tree into the address stage.

A second change (c30c60e) sizes every register to what the specification lets it hold, for signoff's ``rtl`` report on final 6. That report left 73 registers unproved, beside 133 RTL registers without a partner. Synthesis removed 183 register bits of the RTL, 147 of them because they can hold only a constant or the value of another bit (the fixed bits of the inner offset, destination bits 9 and 8, the copy offset's upper byte, key bytes that the inner header register holds too, the punt descriptor's constants) and 36 for want of a load. It also kept the copy builder's fourteen invalid-member counts under one name. The frame descriptor now carries the inner offset as ``O[3:1]`` and 14 bits of entropy, the copy builder and the punt queue hold only the bits that vary, and each group count is a register of its own. Synthesis then removes no register but the assertion-only ``hop_due_q``, and the ``rtl`` check matches every register of the synthesized netlist. Ports, latencies and bench figures are unchanged (runs, RTL registers sized to their contents).

A third change takes the OR over the kept vports out of the prune stage, for placement 12's report. Its worst path ran from the transport register ``m_word`` through the 32 length comparators and the OR of their results to ``c_header_pending`` (-108.8 ps at placement, -59.7 ps on final 7), because the comparators are spread with the vport table's maximum lengths along the south band, and the OR gathers them from its whole length. A local node's candidates, as loaded into the pick stage, are exactly its kept vports, and they stay as loaded until its first copy fires. So the pick stage now loads only ``c_header_wanted`` (a valid local node), and the header is pending while that is set and any of the candidate register's low 32 bits is. The comparators then fed the candidate register bit by bit, without the OR, until the fourth change moved them. Placement 13 (the change on the floorplan of placement 12) has no path from ``m_word`` among its ten worst endpoints, and ports, latencies and bench figures are unchanged (runs, Run 12, Placement 13).

A fourth change mends three faults that bench checks showed against the specification. A copy took its vport's enable and maximum length in the prune stage and its tag in the macro-read stage several cycles later, so a command write between the two gave a copy by the old entry with the new tag ('writes'). The copy builder now reads the vport attributes once, as the transport register takes a node. The length checks go into the register beside the node, and the 32 tags into one of two banks, which the node's copies pick from. The next node takes the other bank, and the node after that is taken only once the first node's last copy has been picked, so a bank is never rewritten under its node. The frame fields that the pick stage hands on (handle, inner length, offset, hash, slot, epoch, final flag and remote base) sit in the same banks. A snapshot of the tags loaded with the candidates placed at -449.8 ps, and the pick stage's late load reached its frame registers beside the address stage, 300 um away, at -218.6 ps even without the mend. With the banks, that load reaches only the candidate register and three control flops (runs, Placements 18 to 22). The fence's done bit now reads 1 whenever no fence is pending, because a core reset ends every frame ('reset_core'). The APB slave starts a command only from a setup phase, so a ``CMD`` transfer that it first sees in its access phase, held through an APB reset or started during it, ends with an error and runs nothing on the cleared window ('reset_apb'). The banks and checks raise the cells to 53,716 after synthesis and the start utilization to 52.87% in the frozen outline.

Rebuilding a release
--------------------

A chip team must be able to rebuild the signed-off database from the release commit, so the flow avoids every source of variation that we have found. Each stage reads its input database in a session of its own, and the flow's own thread count (``NUM_THREADS``, 12 for every release run) stays fixed. Three steps needed more than that.

- The repairs on global-routing parasitics wrote another file in every run at 12 threads, and the same file with the whole session at one thread. They now run at one thread, which costs nothing measurable (run 24: 14.7 minutes from global routing to the repaired database, against 16 for run 23 at 12 threads). Their file still differs from run to run, since the steps before them fill lists at 12 threads, but every instance, connection and route guide repeats. Pin access at one thread took 34 minutes, so the rest of the session stays at 12 threads.
- Detailed routing in the session that had repaired counted other markers than two runs from the saved database, which matched each other. The route stage therefore saves ``5_2_repair.odb`` and routes it in a new session, and each ECO round saves its edits after the incremental global route and routes them in a new session.
- The ECO's repairs run at one thread too.

The run records give the checksums of each stage's database and say which stages have been seen to repeat (runs, Run 24).

Measured
--------

The figures below come from the run records in runs/. Placement figures are at SS with 5% OCV, the 27 ps uncertainty and ideal clocks; later ones use propagated clocks and estimated parasitics. All rest on the macros' typical-only Liberty view with its 10% derate, so they are estimates until extracted timing exists.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
     - run
   * - synthesized instances
     - 50,000
     - 50,453
     - placement 4
   * - core outline
     - 452 x 113 um
     - 446.310 x 112.320 um, 50,129.5 um2 (frozen)
     - placement 4
   * - utilization at the start, after placement
     - 52%
     - 52.00%, 56.37%
     - placement 5
   * - setup WNS at placement
     - -45 ps or better
     - -42.0 ps at density 0.62, -206.8 ps at 0.48 (placements 4 and 5); -64.0 ps with the fitted wire estimates and the second setup repair
     - placements 4, 5 and 10
   * - clock tree, ``core_clk`` at SS
     - insertion at most 450 ps, skew at most 80 ps
     - mean 513.8 ps, skew 121.6 ps, worst clock slew 31.7 ps (estimated parasitics)
     - clock tree 10
   * - global-routing overflow
     - none
     - 7,924 (route 5), 824 (route 8), 42 (route 9), none (route 10)
     - routes 5, 8, 9 and 10
   * - router markers after two detailed-routing passes
     - none
     - 14,018
     - route 5
   * - setup WNS after global routing
     - 0
     - -421.9 ps (route 5); -177.3 ps before and -94.5 ps after the repair on global-routing parasitics
     - routes 5 and 10
   * - setup and hold on the final database, extracted
     - 0
     - setup -532.9 ps (SS), hold -75.1 ps (FF)
     - final 5
   * - clock tree on the final database, ``core_clk`` at SS
     - insertion at most 450 ps, skew at most 80 ps
     - mean 641.4 ps, skew 197.7 ps
     - final 5
   * - header in to first copy out
     - 16 cycles
     - 16 cycles
     - bench, latency
   * - node hop
     - 3 cycles
     - 3 cycles
     - bench, latency
   * - egress copy rate
     - 100%
     - 100.0%
     - bench, workload
   * - SLVT share
     - at most 28%
     - 1.7% placed, 2.14% final
     - placement 5, final 6
   * - global-routing overflow, real capacity, no clock tree
     - none
     - 3,365, then 852 with the template macro in the corner
     - probe 5, placement 6
   * - global-routing overflow with the clock tree
     - none
     - 1,535
     - route 6
   * - setup WNS at placement with the address skid
     - -45 ps or better
     - -99.7 ps
     - placement 8
   * - global routing of the current design (corner floorplan, address skid)
     - no overflow, setup 0
     - 824 of overflow, setup -208.4 ps
     - route 8
   * - signoff, final database
     - SIGNOFF PASS
     - SIGNOFF OPEN, eight checks open (final 6); SIGNOFF OPEN, routing and slack open (final 7); SIGNOFF OPEN, slack and clocks open (final 8); SIGNOFF OPEN, slack (-3.5 ps) and clocks (one pin's slew at TT) open (final 9); slack (-3.5 ps) open, clocks met (final 10, release 1.0); SIGNOFF PASS (final 12, release 1.1; final 13; final 14; final 15, from an empty build folder)
     - final 6, final 7, final 8, final 9, final 10, final 12, final 13, final 14, final 15
   * - setup WNS at placement, run 11 and the group table's rows apart
     - -45 ps or better
     - -64.8 ps, -108.8 ps, the copy builder's ``m_word`` into ``c_header_pending``
     - placements 11 and 12
   * - global routing and repair, run 11
     - no overflow, setup 0
     - no overflow; setup -139.1 ps before repair, -136.1 ps after it and global routing again
     - route 11
   * - router markers after detailed routing to the router's end
     - none
     - 2 after 49 passes (route 11), 111 after the ECO's reroute (final 7); none after 9 passes with the group table's rows apart (route 12), none after its ECO (final 8); none after 6 passes (route 14) and after the ECO's second round (final 9, final 10, final 12)
     - route 11, final 7; route 12, final 8; route 14, final 9, final 10, final 12
   * - setup and hold on the final database, extracted
     - 0
     - setup -106.2 ps (SS), hold +9.4 ps (FF), the flow's extraction (final 7); setup -106.2 ps (SS), hold -13.7 ps (FF) on one endpoint, signoff (final 8); setup -3.5 ps (SS) on two endpoints, hold +8.8 ps (FF), signoff (final 9 and final 10); setup +0.9 ps (SS), hold +9.8 ps (FF), signoff (final 12); setup +1.9 ps, hold +9.4 ps (final 13); setup +13.2 ps, hold +10.0 ps, signoff, with the ECO's third round (final 14); setup +11.6 ps, hold +10.0 ps, signoff, from an empty build folder (final 15)
     - final 7, final 8, final 9, final 10, final 12, final 13, final 14, final 15
   * - clock tree on the final database, ``core_clk``
     - SS insertion at most 450 ps, skew at most 80 ps; FF 280 and 50; macros 30
     - SS mean 463.6 ps, skew 76.3 ps, macros 50.9 ps; FF 292.7 ps and 63.9 ps (final 7); SS mean 486.3 ps, skew 108.5 ps, macros 14.1 ps after the mean; FF 304.1 ps and 56.0 ps (final 8); SS mean 458.3 ps, skew 166.5 ps with useful skew, macros 14.7 ps before the mean; FF 292.3 ps and 116.8 ps (final 9); the same to 0.1 ps on final 10 and final 12, and to 0.4 ps on finals 13 to 15
     - final 7, final 8, final 9, final 10, final 12
   * - static IR drop at the M9 sources
     - at most 3%
     - VDD 5.33%, VSS 6.84% (old grid, 22 M9 points); VDD 1.16%, VSS 1.03% on final 6 rebuilt with the current grid and fed at a 50 um bump array; 1.27% (8.9 mV) on final 7; VDD 1.71%, VSS 1.83% on final 8; VDD 1.66%, VSS 1.86% on final 9, final 10 and final 12
     - final 6; ir grid 2; final 7; final 8; final 9, final 10, final 12

The first full pass (runs, First full pass) and its whole signoff run showed four things for the next pass. Global routing had planned on tracks that do not exist over the macros, and the template macro left a pocket that drew copy-builder logic west of it; both are fixed and judged at global routing (runs, Congestion probes). The copy builder's candidate path is cut by the address skid. The gated clock branches reach 277 ps of slew at TT and 186 ps of skew once routed, and the port registers spread 72 ps. Static drop is about twice the 3% limit, highest over the node memory in the east, where the macros draw most of the power.

The closure runs since then found the causes class by class. The scan chains' snake order was sorted the wrong way round and carried a third of the placed wire, the grid left rails fed from one end and fed the mesh at too few points, the flow timed shift mode without the gated flops and estimated wire capacitance up to 45% low, synthesis gave single clock gates up to 1,074 flops, and setup repair at placement stopped short after one call. With those fixed, route 10 leaves no global-routing overflow (runs, Route 10).
