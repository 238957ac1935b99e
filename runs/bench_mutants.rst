Bench, mutants and coverage
===========================

The bench's twelve runs pass on the RTL (``signoff run signoff/mcr.toml --only design,bench,mutants``, commit after 5e4cb04 with the ``members`` run). The first mutant run, with eleven runs, missed both bars:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 337 s
         fail all: 70 % (at least 85), 21 of 30 caught
         fail control: 65 % (at least 70), 13 of 20 caught

Most survivors sat in the copy builder's valid-ID window, its length comparators and its invalid-member count, in decap's Geneve port constant (port 6085 was never sent), and in the clock pin of a node macro in bank 2 (no list used nodes 512 to 767). The bench gained a twelfth run, ``members``, that writes and reads back every counter, puts probe roots at both ends of all four node banks, sets members up to bit 223, ends valid-ID windows in every group of 16 members, drives every length comparator at its maximum and one either side, and reads ``invalid_members`` back after every frame. The ``punt`` run now sends every one-bit miss of ports 4789 and 6081, and the reset runs reset into a full invalid count and into a waiting template write.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants, all
     - 21 of 30
     - 28 of 30
   * - mutants, control
     - 13 of 20
     - 18 of 20
   * - line coverage
     - 99.4%
     - 100%
   * - branch coverage
     - 98.9%
     - 99.7%

Four survivors remain, and each was looked at in the RTL:

- ``mcr_node_memory`` bank select without ``nm_read``: it changes the read data only in cycles after a non-read, which neither the walker nor the table access unit samples.
- ``mcr_group_table`` force flag stuck at 0: a firmware command forces its cycle only after 16 lookup cycles in a row, and decap releases lookups at least two cycles apart, so the force never happens. This branch is also the only one that coverage does not reach. The logic stays because the specification gives the 16-cycle rule to every table port.
- ``mcr_group_table`` wait-counter clear inverted: about one group command in 32 then takes its cycle one cycle early and holds a lookup for that cycle. Entries, order and rate are unchanged, and the specification states no latency that this breaks.
- ``mcr_table_access`` core handshake reset stuck at 0: what it protects is also cleared or held by the core reset itself, and in an APB reset the command it could start is never acknowledged.

After the clock-gate changes
----------------------------

The clock-gate enable changes (9f75e87) and the punt output register (aed6919) changed the copy builder's pick and candidate registers, the punt queue and the reset inputs of sixteen gates. ``signoff run signoff/mcr.toml --only lock,design,bench,mutants,coverage`` on the RTL of aed6919:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
         lines 100 % (at least 90), 966 of 966 covered
         branches 99.735 % (at least 90), 377 of 378 covered; not rtl/mcr_group_table.sv:112 (else)
   PASS  mutants      2 of 2 items passed
         all 96.667 % (at least 85), 29 of 30 caught (2 set aside)
         control 90 % (at least 70), 18 of 20 caught (1 proved equivalent, 1 set aside)

The three survivors of this draw are among the four above: the group table's force flag stuck at 0, its wait-counter clear inverted, and the table access unit's core handshake reset stuck at 0. The four-state run passes on the same RTL.

After the address skid
----------------------

The address skid in the copy builder (see the plan's RTL freeze section) was run the same way, ``signoff run signoff/mcr.toml --only design,bench,coverage`` and then ``--only mutants``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
         lines 100 % (at least 90), 992 of 992 covered
         branches 99.754 % (at least 90), 405 of 406 covered; not rtl/mcr_group_table.sv:112 (else)
   PASS  mutants      2 of 2 items passed
         all 93.333 % (at least 85), 28 of 30 caught (2 set aside)
         control 90 % (at least 70), 18 of 20 caught (1 proved equivalent, 1 set aside)

Copy rate, first-copy latency, hop and ingress interval are unchanged (100%, 16, 3 and 2 cycles). Three survivors are the old ones. The new one is ``pick_any`` stuck at 1 in the select of ``pick_dest``, which gives a release beat the destination of a member instead of 0. A release beat's destination is never used: the template index is read only for remote copies, the tag table only for local ones, and the beat itself sends 0 in place of ``d_dest`` when ``d_release`` is set. No test can tell the two apart, so the survivor is listed here and the select stays as written. The four-state run passes on the same RTL.

A side-by-side simulation of the old and the new copy builder on the same node stream, with random grants and egress stalls (4 seeds of 4,000 nodes), gave the same egress beats, freed slots and counters, with the skid holding a copy for 1,300 to 8,700 cycles of each run; with a fault planted in the skid it failed. That bench was a scratch file and is not in the repository.

After the register sizing
-------------------------

The register sizing (c30c60e, runs, RTL registers sized to their contents) changed the frame descriptor, the copy builder's address, read, build, skid and egress registers, decap's key and punt fields, and the punt holding register. ``signoff run signoff/mcr.toml --only lock,design,bench,mutants,coverage`` on c30c60e:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 280 s
         lines 100 % (at least 90), 1003 of 1003 covered
         branches 99.756 % (at least 90), 409 of 410 covered; not rtl/mcr_group_table.sv:112 (else)
   PASS  mutants      2 of 2 items passed, 684 s
         all 96.667 % (at least 85), 29 of 30 caught (2 set aside)
         control 90 % (at least 70), 18 of 20 caught (1 set aside)

Copy rate, first-copy latency, hop and ingress interval are unchanged (100%, 16, 3 and 2 cycles). The draw moved with the edited expressions, and its three survivors are old ones: the group table's force flag stuck at 0, its wait-counter clear inverted, and the table access unit's core handshake reset stuck at 0. The bench therefore gained no check. Five faults planted by hand in a scratch copy of the new code (destination bit 9, the punt descriptor's offset, the UDP length's low bits, the key's byte order and the offset's bit 0) each failed the bench. The four-state run passes on the same RTL.

First local copy of a node
--------------------------

The copy builder reads a node's inner header once, for its first local copy, and only when the node keeps a local member after pruning. A fault planted in a scratch copy, ``m_local_any = |m_keep[LOCAL_VPORTS-1:1]``, leaves vport 0 out of that test, and it passed all 16 bench items. The skipped read only shows when vport 0 is the one kept member of a node while the header register still holds another frame's header, and no run built such a node. With ``LOCAL_VPORTS`` at 32 a frame has at most one node with local vports, because the next local base is 224 or more. The same fault at the other end, ``|m_keep[LOCAL_VPORTS-2:0]``, was caught by one frame of the valid-ID windows only.

The ``members`` run now ends with 100 directed frames in which every frame follows one with a different inner header. Its root keeps exactly one vport: vport 0 alone or beside members pruned as the source, disabled or too long, the same for vport 31, or a node of all 32 vports from source 0 or 31. Between them are frames whose local node loses every member to the length check and whose remote node keeps one VTEP. The frames go back to back, then again with ``eg_tready`` high half the time. The reference model is unchanged.

``signoff run signoff/mcr.toml --only bench,coverage`` and then ``--only mutants`` on the RTL of 1948801 with this bench:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 104 s
         lines 100 % (at least 90), 1003 of 1003 covered
         branches 99.756 % (at least 90), 409 of 410 covered; not rtl/mcr_group_table.sv:112 (else)
   PASS  mutants      2 of 2 items passed, 322 s
         all 96.667 % (at least 85), 29 of 30 caught (2 set aside)
         control 90 % (at least 70), 18 of 20 caught (1 set aside)

The ``members`` run grows from 58.4 to 61.4 us of simulated time. The three survivors are the known ones: the group table's force flag stuck at 0, its wait-counter clear inverted, and the table access unit's core handshake reset stuck at 0. Copy rate, first-copy latency, hop and ingress interval are unchanged (100%, 16, 3 and 2 cycles).

.. list-table::
   :header-rows: 1

   * - planted fault
     - bench before
     - bench after
   * - vport 0 left out of ``m_local_any``
     - 16 of 16 pass
     - ``members`` fails, 30 content errors, all in the new frames
   * - vport 31 left out of ``m_local_any``
     - ``members`` fails, 1 content error
     - ``members`` fails, 1 content error and 29 in the new frames

The bench stops at 30 errors, so the counts in the new frames are a floor. Each error is a local copy with the right destination and length whose header bytes are not its own frame's.

After the vport, fence and APB mends
------------------------------------

The three mends of the fourth change after the freeze (Lacerta-MCR design plan, RTL freeze) came with a check each, in the runs 'writes', 'reset_core' and 'reset_apb'. On the RTL before the mends the bench passed 13 of its 16 items and failed exactly those three runs. The first mutant run on the mended RTL (CI of ed9fa6f, ``signoff run ... --only lock,design,bench,mutants,coverage``) caught 28 of 30, and its new survivor was in the take-time length check:

.. code-block:: text

   survivor 22 (all): rtl/mcr_copy_builder.sv:165: bit 12 of '~in_inner_length' stuck at 0, in the logic of u_copy_builder.in_attr_ok

Synthesis forms each vport's comparator with its own inverter, so that mutant sits in one vport's check. The bench's length checks used maximum lengths far from the inner length. The 'members' run now drives every vport's comparator at its limit for every bit of the inner length: a frame of inner length M and one of M + 1 against a maximum of M, for a random M of 1 or 2 modulo 4 and for its complement, so every bit is 0 in a frame that must be copied and 1 in one that must be dropped. With the survivor's fault planted by hand at each of the four vports where the old bench passed it, the new bench fails (``length boundary: vport 13 of maximum length 01a9 gets 0 copies of a frame of inner length 01a9, expected 1``). Over every single-vport stuck bit of the inverted inner length, 1,024 faults run on 'members' alone, the old bench missed 270 and the new one none. On c84ddd4:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
         lines 100 % (at least 90), 1015 of 1015 covered
         branches 99.758 % (at least 90), 412 of 413 covered; not rtl/mcr_group_table.sv:112 (else)
   PASS  mutants      2 of 2 items passed
         all 96.667 % (at least 85), 29 of 30 caught (2 set aside)
         control 90 % (at least 70), 18 of 20 caught (1 set aside)

The three survivors are old ones argued above: the group table's force flag stuck at 0, its wait-counter clear inverted, and the table access unit's core handshake reset stuck at 0. Copy rate, first-copy latency, hop and ingress interval are unchanged (100%, 16, 3 and 2 cycles).
