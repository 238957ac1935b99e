Lacerta-MCR interface
=====================

Lacerta-MCR takes the 128-byte header of every tunneled frame from the packet parser, strips the outer headers, looks the inner (VNI, IPv4 group) up in the group table, walks the group's list of member nodes and sends one copy header per member to the egress queue. IGMP and malformed frames go to firmware on the punt port. Firmware programs every table through an indirect access window on APB.

This page gives what is seen at the ports and registers, fully enough to verify the block from them. Bytes are numbered in wire order. Byte ``i`` of a bus lies in bits ``8*i+7:8*i``. A multi-byte field is in network order, so its first byte on the wire holds its most significant bits.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.12 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_tvalid``, ``in_tready``
     - in, out
     - 1
     - clk
     - ingress handshake
   * - ``in_tdata``
     - in
     - 512
     - clk
     - header bytes, beat 0 holds bytes 0-63, beat 1 bytes 64-127
   * - ``in_tlast``
     - in
     - 1
     - clk
     - set on beat 1
   * - ``in_tuser``
     - in
     - 25
     - clk
     - [15:0] handle, [23:16] source vport, [24] arrived over a tunnel
   * - ``eg_tvalid``, ``eg_tready``
     - out, in
     - 1
     - clk
     - egress handshake
   * - ``eg_tdata``
     - out
     - 512
     - clk
     - copy header
   * - ``eg_tkeep``
     - out
     - 64
     - clk
     - bytes of ``eg_tdata`` that exist
   * - ``eg_tlast``
     - out
     - 1
     - clk
     - always 1 when ``eg_tvalid`` is 1, since every copy is one beat
   * - ``eg_tuser``
     - out
     - 57
     - clk
     - see the egress section
   * - ``punt_valid``, ``punt_ready``
     - out, in
     - 1
     - clk
     - punt handshake
   * - ``punt_data``
     - out
     - 64
     - clk
     - punt message beat
   * - ``punt_first``, ``punt_last``
     - out
     - 1
     - clk
     - first and last beat of a punt message
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 250 MHz or slower, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - apb_pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - apb_pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_pclk
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains, stitched in the layout

Every handshake follows AXI4-Stream rules: a transfer happens in a cycle where valid and ready are both 1, and a valid beat stays unchanged until it is taken. ``in_tready``, ``eg_tvalid`` and ``punt_valid`` come straight from flip-flops.

Ingress
-------

A header is two beats. Beat 0 carries header bytes 0-63 and ``in_tlast`` = 0, beat 1 carries bytes 64-127 and ``in_tlast`` = 1. ``in_tuser`` is taken from beat 0. The block accepts one header every two cycles.

A header shorter than 128 bytes is padded by the parser, and the true frame length comes from the outer IPv4 header. Framing follows ``in_tlast``:

- A beat with ``in_tlast`` = 1 that arrives where beat 0 is expected is dropped and counted (``runt_beats``). This happens after a reset in mid-header.
- If beat 1 arrives with ``in_tlast`` = 0, the header is taken from beats 0 and 1 as usual and every following beat up to and including the next one with ``in_tlast`` = 1 is dropped and counted (``runt_beats``).

Every accepted header ends in exactly one final beat on egress, or in exactly one punt message, unless a core reset intervenes.

Header parsing
--------------

The decap unit reads these fields. ``L2`` is 14, or 18 when bytes 12-13 are 0x8100 (one 802.1Q tag). ``IHL`` is the outer IPv4 header length in bytes.

.. list-table::
   :header-rows: 1

   * - field
     - place
     - rule
   * - outer EtherType
     - bytes ``L2-2``, ``L2-1``
     - must be 0x0800
   * - outer IPv4 version, IHL
     - byte ``L2``
     - version 4, IHL field 5 to 15, so ``IHL`` = 20 to 60
   * - outer flags and fragment offset
     - bytes ``L2+6``, ``L2+7``
     - MF (0x20 in byte ``L2+6``) and the 13-bit offset must be 0
   * - outer total length
     - bytes ``L2+2``, ``L2+3``
     - frame length = ``L2`` + total length
   * - outer protocol
     - byte ``L2+9``
     - must be 17 (UDP)
   * - UDP destination port
     - bytes ``U+2``, ``U+3``, ``U`` = ``L2+IHL``
     - 4789 for VXLAN, 6081 for Geneve
   * - VXLAN header
     - bytes ``U+8`` to ``U+15``
     - flag I (0x08 in byte ``U+8``) must be 1, VNI in bytes ``U+12`` to ``U+14``
   * - Geneve header
     - bytes ``U+8`` to ``U+15``
     - version (byte ``U+8`` bits 7:6) 0, option length ``OPT`` = (byte ``U+8`` bits 5:0) x 4 bytes, protocol (bytes ``U+10``, ``U+11``) 0x6558, VNI in bytes ``U+12`` to ``U+14``
   * - inner offset ``O``
     -
     - ``U`` + 16 for VXLAN, ``U`` + 16 + ``OPT`` for Geneve
   * - inner EtherType
     - bytes ``O+12``, ``O+13``
     - must be 0x0800
   * - inner protocol
     - byte ``O+23``
     - 2 is IGMP
   * - inner group
     - bytes ``O+30`` to ``O+33``
     - must be multicast (224.0.0.0/4)

The frame is classified in this order, and the first rule that applies decides.

#. An exception, when a rule of the table fails, when ``O`` is over 64 (the 64-byte inner header would pass byte 127), or when the frame length is below ``O`` + 34 (a frame length above 65,535 counts as below it). The frame is punted with the lowest exception code that applies (table below).
#. IGMP, when the inner protocol is 2. The frame is punted.
#. Drop, when forwarding is disabled (``control.enable`` = 0), or when the frame came from a local vport (``in_tuser[24]`` = 0) whose number is ``LOCAL_VPORTS`` or more. The frame gets a release beat and ``decap_drops`` counts it.
#. Forward. The lookup key is (VNI, group). A group in 224.0.0.0/24 uses the key (VNI, 224.0.0.0), so one flood entry per VNI serves link-local protocols such as VRRP.

.. list-table:: Exception codes
   :header-rows: 1

   * - code
     - cause
   * - 1
     - outer EtherType not IPv4
   * - 2
     - outer IPv4 version not 4 or IHL below 5
   * - 3
     - outer IPv4 fragment
   * - 4
     - outer protocol not UDP
   * - 5
     - UDP destination port neither 4789 nor 6081
   * - 6
     - VXLAN I flag clear, or Geneve version not 0 or protocol not 0x6558
   * - 7
     - inner offset ``O`` over 64
   * - 8
     - inner EtherType not IPv4
   * - 9
     - inner destination not multicast
   * - 10
     - frame length below ``O`` + 34

The entropy hash ``H`` is the 16-bit XOR of the inner bytes pairs (``O+26``, ``O+27``), (``O+28``, ``O+29``), (``O+30``, ``O+31``), (``O+32``, ``O+33``) and (0, ``O+23``), each pair read as a 16-bit number with its first byte high. ``H`` is taken from the original group, before the link-local mapping.

Punt port
---------

A punted frame leaves as one message of 17 beats of 64 bits. ``punt_first`` is 1 on beat 0 and ``punt_last`` on beat 16. Beat 0 is a descriptor, and beats 1 to 16 carry the 128 header bytes, beat ``k`` holding bytes ``8(k-1)`` to ``8(k-1)+7`` with the lowest byte in bits 7:0.

.. list-table:: Punt descriptor (beat 0)
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - beat count, 17
   * - 7:5
     - reason: 1 IGMP, 2 exception
   * - 15:8
     - exception code, 0 for IGMP
   * - 31:16
     - handle
   * - 39:32
     - source vport
   * - 40
     - arrived over a tunnel
   * - 47:41
     - inner offset ``O``, 0 for exception codes 1 to 7
   * - 63:48
     - frame length, ``L2`` + outer total length in 16 bits, 0 for exception codes 1 and 2

The punt queue holds two messages. A message holds its place until its last beat is taken. A frame to be punted while the queue is full is dropped, counted in ``punt_drops`` only, and released on egress. A punted frame gets no egress beat, since its handle goes to firmware. The fast path never waits for ``punt_ready``.

A receiver that sees ``punt_first`` while a message is unfinished discards the unfinished one. This happens only after a core reset cut a message.

Group table
-----------

The key is 56 bits, ``key[55:32]`` the VNI and ``key[31:0]`` the group. The set index is the XOR of the key's seven bytes, and the tag is ``key[55:8]``. Each of the four ways holds one entry per set. The lowest way whose valid entry has a matching tag gives the tree root. A lookup that matches nothing is a miss: the frame gets a release beat and ``group_misses`` counts it.

.. list-table:: Group entry (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 48:1
     - tag, ``key[55:8]``
   * - 58:49
     - root node
   * - 63:59
     - zero

Member nodes
------------

Member IDs are 10 bits. IDs 0 to ``LOCAL_VPORTS``-1 are local vports. IDs 512 to 767 are remote VTEPs, and the template index is the ID minus 512. Other IDs are invalid.

.. list-table:: Node (256 bits)
   :header-rows: 1

   * - bits
     - field
   * - 223:0
     - member bitmap, bit ``i`` is member ``base + i``
   * - 233:224
     - base member ID
   * - 243:234
     - next node
   * - 244
     - last node of the list
   * - 245
     - last local node of the list
   * - 255:246
     - zero

A node is local when its base is below 512 and remote otherwise. A local node must have ``base + 223`` below 512. Along a list each base is at least 224 above the one before, so local nodes come first and no member appears twice.

The walk starts at the root and follows ``next`` until a node with ``last`` set. It ends early in these cases:

- For a frame that arrived over a tunnel, a node with bit 245 set is its last node. A remote node reached by such a frame ends the walk without a copy, since split horizon prunes every remote VTEP.
- A node that breaks the list order ends the walk before any of its copies, and ``list_errors`` counts it. The order is broken when a base is less than 224 above the previous one, or a local node has ``base + 223`` of 512 or more. The order allows at most five nodes (bases 0, 224, 512, 736 and 960, the last holding only invalid IDs), so a looping list ends at its sixth node at the latest.

Pruning removes from each node, before its copies are made:

- the source vport, for a frame from a local vport (``in_tuser[24]`` = 0);
- every remote VTEP, for a frame that arrived over a tunnel;
- every invalid ID, and every remote ID whose template is not valid, counted per bit in ``invalid_members``;
- every local vport that is disabled or whose maximum frame length is below the inner frame length (frame length - ``O``), counted per bit in that vport's drop counter. The source vport is pruned as the source and is not counted as a drop.

Egress
------

Each copy is one beat with ``eg_tlast`` = 1. Copies of one frame leave in list order and, within a node, in ascending member ID. Two frames that looked up the same root reach each member in arrival order. Frames of different groups may interleave at node boundaries, and nothing is promised across a root change.

.. list-table:: eg_tuser (57 bits)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - handle
   * - 25:16
     - destination member ID, 0 for a release beat
   * - 27:26
     - kind: 0 local copy, 1 remote copy, 2 release
   * - 43:28
     - offset in the original frame where the rest of the frame continues
   * - 44
     - final: the last beat of this handle
   * - 56:45
     - egress tag of the local vport, 0 for other kinds

A local copy carries the 64-byte inner header, header bytes ``O`` to ``O+63``, in bytes 0 to 63. ``eg_tkeep`` sets bits 0 to ``n-1`` with ``n`` = min(64, frame length - ``O``), and the offset is ``O + n``.

A remote copy carries a new 50-byte outer header in bytes 0 to 49, ``eg_tkeep`` = 2^50 - 1, and the offset is ``O``, where the inner frame begins. With ``L`` = frame length - ``O``:

.. list-table:: Remote copy header
   :header-rows: 1

   * - bytes
     - content
   * - 0-5
     - template destination MAC
   * - 6-11
     - source MAC register
   * - 12-13
     - 0x0800
   * - 14-15
     - 0x45, 0x00
   * - 16-17
     - total length, ``L`` + 36
   * - 18-21
     - identification 0, flags DF (0x4000)
   * - 22-23
     - TTL 64, protocol 17
   * - 24-25
     - header checksum
   * - 26-29
     - source IPv4 register
   * - 30-33
     - template destination IPv4
   * - 34-35
     - UDP source port, 0xC000 OR ``H[13:0]``
   * - 36-37
     - 4789 for VXLAN, 6081 for Geneve
   * - 38-39
     - UDP length, ``L`` + 16
   * - 40-41
     - UDP checksum 0
   * - 42-49
     - VXLAN: 0x08, 0, 0, 0, the template's VNI, 0. Geneve: 0, 0, 0x65, 0x58, the template's VNI, 0

The header checksum is the ones' complement of the ones' complement sum of the ten 16-bit words of bytes 14-33, with bytes 24-25 taken as 0.

A release beat has ``eg_tkeep`` = 0, ``eg_tdata`` = 0, offset 0, kind 2 and final 1. It is sent when the frame gives no copy (decap drop, punt queue full, group miss, list error, every member pruned), or when its last node gives no copy after earlier nodes gave some. Because a remote member's template is read only when its copy is built, a final node whose last remote member has an invalid template also ends in a release beat, after that node's earlier copies. Every other final beat is the frame's last copy.

Template table
--------------

.. list-table:: Template (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - destination MAC
   * - 79:48
     - destination IPv4
   * - 103:80
     - VNI
   * - 104
     - 1 for Geneve, 0 for VXLAN
   * - 105
     - valid
   * - 127:106
     - zero

Vport table
-----------

.. list-table:: Vport attributes
   :header-rows: 1

   * - bits
     - field
   * - 0
     - enable
   * - 16:1
     - maximum inner frame length in bytes
   * - 28:17
     - egress tag
   * - 31:29
     - zero

Each vport has a 32-bit copy counter, incremented when one of its local copies is taken on egress, and a 32-bit drop counter, incremented for each of its bits pruned by its attributes. Counters wrap.

Registers
---------

The APB slave holds only the indirect access window. Every table and configuration register lives in the core clock and is read or written by a command.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x00-0x1C
     - ``DATA0``-``DATA7``
     - RW
     - 256-bit data, ``DATA0`` holds bits 31:0; write data for a write command, read data after a read command
   * - 0x20
     - ``ADDR``
     - RW
     - [15:12] table, [11:0] index
   * - 0x24
     - ``CMD``
     - W
     - [0] 1 write, 0 read; reads as 0
   * - 0x28
     - ``STATUS``
     - RO
     - [0] core ready, [1] the last command failed
   * - 0x2C
     - ``ID``
     - RO
     - 0x4D435201

A write to ``CMD`` starts the command, and the transfer ends only when the core has executed it, with ``apb_pready`` low until then. A command that the core completes ends with ``apb_pslverr`` = 0, and a read command leaves its data in ``DATA0``-``DATA7`` (bits above the table's width read 0). A transfer to any other offset ends in the next cycle. A write to ``STATUS`` or ``ID`` is ignored and ends with ``apb_pslverr`` = 0. A transfer to an unmapped offset, or a command with an unknown table or an index out of range, ends with ``apb_pslverr`` = 1 and does nothing.

Fields marked zero in the formats above are ignored. A read returns them as written in group entries, nodes and templates, and as 0 in vport attributes. Bits above a register's width read 0. This applies to ``ADDR`` (bits 31:16) and to the configuration registers of table 5, for example bits 31:1 of ``control``.

.. list-table:: Tables
   :header-rows: 1

   * - table
     - name
     - index
     - data
   * - 0
     - group entry
     - [9:8] way, [7:0] set
     - 64 bits
   * - 1
     - node
     - 0-1023
     - 256 bits
   * - 2
     - template
     - 0-255
     - 128 bits
   * - 3
     - vport attributes
     - 0 to ``LOCAL_VPORTS``-1
     - 32 bits
   * - 4
     - vport counters
     - 0 to ``LOCAL_VPORTS``-1
     - ``DATA0`` copies, ``DATA1`` drops
   * - 5
     - configuration
     - below
     - 32 bits

.. list-table:: Configuration (table 5)
   :header-rows: 1

   * - index
     - name
     - access
     - description
   * - 0
     - ``source_mac_low``
     - RW
     - source MAC bits 31:0
   * - 1
     - ``source_mac_high``
     - RW
     - source MAC bits 47:32
   * - 2
     - ``source_ipv4``
     - RW
     - source IPv4 of remote copies
   * - 3
     - ``control``
     - RW
     - [0] enable forwarding
   * - 4
     - ``fence``
     - RW
     - write: start a walk fence; read: [0] done, [1] a second fence is waiting
   * - 8
     - ``runt_beats``
     - RW
     - ingress beats dropped by framing
   * - 9
     - ``group_misses``
     - RW
     -
   * - 10
     - ``exception_punts``
     - RW
     - frames punted as exceptions
   * - 11
     - ``igmp_punts``
     - RW
     - IGMP frames punted
   * - 12
     - ``punt_drops``
     - RW
     - frames released because the punt queue was full
   * - 13
     - ``list_errors``
     - RW
     -
   * - 14
     - ``invalid_members``
     - RW
     - member bits ignored as invalid
   * - 15
     - ``decap_drops``
     - RW
     -

Indices 5 to 7 and above 15 are out of range.

All configuration registers, vport attributes and counters are 0 after a core reset, so forwarding starts disabled and every vport is disabled. The SRAM tables (group entries, nodes, templates) keep their contents over a reset and hold unknown data after power-up, so firmware writes every group entry and template before it sets ``control.enable``. Counters are 32 bits and wrap, and a write sets them.

Walk fence
----------

Firmware changes a tree by writing the new nodes, writing the group entry with the new root, and then writing ``fence``. ``fence.done`` reads 1 once no frame that looked up a group entry before the fence write remains, that is, once each of them has sent its final beat on egress or been ended by a core reset. A core reset ends every frame, so after it ``fence`` reads ``done`` = 1 and ``fence[1]`` = 0. Only then may firmware reuse the old nodes, and also any template or vport entry that it removed from every tree. A frame counts from its group lookup until its final beat is taken, so a copy still waiting for its template keeps the fence open.

Each lookup carries a one-bit epoch, and the block counts unfinished frames per epoch. A fence write flips the epoch when no fence is pending, and ``done`` reads 1 once the old epoch's count is zero. A fence written while another is pending is held as a request: ``fence[1]`` reads 1, ``done`` reads 0, and the epoch flips for it when the first fence completes. Further fence writes while one is held add nothing, since the held fence already covers them.

Access conflicts
----------------

Each table has one port, shared by the readers in the data path and by firmware commands. A command takes a free cycle of its port. After it has waited 16 cycles it takes the next cycle, and the reader holds for that cycle. The outcomes where requests meet are:

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - command write against a lookup of the same group entry
     - the lookup sees the old or the new entry, whole
   * - command write against a walk reading the same node
     - the walk sees the old or the new node, whole
   * - command write against copies using the same template or vport entry
     - each copy uses the old or the new entry, whole; a frame may mix them across copies
   * - command read against a data-path access
     - the read returns the contents at one core cycle
   * - two frames of one group
     - each member gets the earlier frame's copy first
   * - a counter read against an increment
     - the read returns the value before or after the increment and the increment is never lost
   * - a counter write against an increment in the same cycle
     - the written value is kept, and that increment is lost
   * - a configuration write against frames in flight
     - each copy uses the old or the new value, whole
   * - a fence write against a lookup in the same cycle
     - the lookup belongs to the old epoch

A header accepted on ingress after the APB transfer of a write has ended sees the new contents of every table and configuration register.

Resets
------

Each reset is asynchronous at its port and is synchronized into its own clock, and the logic behind it resets synchronously. Both clocks must run during a reset. Outside a reset the APB clock may stop between transfers, and the core clock while no frame or command is in flight.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ns, 16 ``clk`` cycles and 4 ``apb_pclk`` cycles
     - clears every frame, table port, counter, vport attribute and configuration register of the core. Table contents in the SRAMs are kept. An APB command in progress ends with ``apb_pslverr`` = 1, and a write may or may not have happened.
   * - ``apb_presetn``
     - 16 ns, 16 ``clk`` cycles and 4 ``apb_pclk`` cycles
     - clears the APB window (``DATA0``-``DATA7``, ``ADDR`` and ``STATUS[1]`` read 0). A command in progress is abandoned on the APB side, and the core finishes or drops it. A ``CMD`` transfer that is under way when the APB side leaves reset ends with ``apb_pslverr`` = 1 and does nothing, so firmware repeats the command. Traffic and every core register are unaffected.

The minimum length lets each reset reach the other clock through its two-stage synchronizer and clear the command handshake on both sides. Both resets may be asserted together.

No port accepts or offers a transfer while the logic behind it is in reset. ``in_tready``, ``eg_tvalid`` and ``punt_valid`` are 0 from the third ``clk`` edge after ``rst_n`` falls at the latest, and stay 0 until at least the fourth ``clk`` edge after it rises. The rest of the core enters reset one edge after these ports and leaves it no later than they do. The APB slave holds ``apb_pready`` at 0 while its side is in reset, so a transfer started then waits. While the core is in reset a ``CMD`` transfer ends with ``apb_pslverr`` = 1, and ``STATUS[0]`` reads 0. Frames cut by a core reset get neither a final beat nor a whole punt message, and the egress queue frees their handles. A punt message cut by the reset is discarded by the receiver when it sees the next ``punt_first``.
