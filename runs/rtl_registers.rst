RTL registers sized to their contents
=====================================

signoff's ``rtl`` check on final 6 left 73 of 14,233 registers unproved, 72 of them unmatched, beside 133 RTL registers with no partner in the netlist (runs, First full pass). The check pairs the registers of the RTL and the netlist by name and next state. Most RTL registers without a partner turned out to be bits that the specification lets hold only a constant, or only the value of another bit, and that synthesis had therefore removed or merged. The unmatched netlist registers are the ones that read them. For example, the group table's ``a_tag_q`` reads the key bytes that synthesis had merged into decap's ``inner_header_q``, and the punt output register reads descriptor bits that synthesis had tied off.

The rest came from the copy builder's invalid-member counts. The fourteen 5-bit counts were one unpacked array loaded in one loop, and synthesis kept them as a single 70-bit register named after element 0 (``group_q[0][0]`` to ``group_q[0][69]``). The check compared that register with ``group_q[0]`` alone, found no partner for groups 1 to 13, and could not match ``ev_invalid_members``, their sum.

Register bits that synthesis removed
------------------------------------

We synthesized 855924d again (``make synth``). A scratch Yosys script, which is not in the repository, listed the RTL's register bits as Yosys reads them after ``proc`` and ``flatten``, and 183 of the 14,328 bits have no flop of their name in 1_synth.v. The synthesis log (``opt_dff`` and ``opt_merge``) and a generic synthesis that keeps every name gave the reason of each. They fall into eight groups, and each group follows from one rule of the specification (Lacerta-MCR interface).

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - removed as
     - why they hold nothing else
   * - inner offset ``O`` in the frame descriptor: decap ``info_q[47:41]``, the group table's four ``entry_desc``, the walker's eight ``ctx_info``, the copy builder's ``m_word``, ``c_offset``, ``b_offset``, ``a_offset``, ``r_offset``, and bits 47:41 of the punt holding register
     - 76
     - ``O[0]`` and ``O[6]`` constant 0 (38), ``O[4]`` and ``O[5]`` merged into ``O[1]`` (38)
     - ``O`` is ``U`` + 16 (+ ``OPT``, a multiple of 4) with ``U`` = ``L2`` + ``IHL``, ``L2`` 14 or 18 and ``IHL`` a multiple of 4 from 20. So ``O`` is 2 more than a multiple of 4 and at least 50. Above 64 the frame is exception 7 and ``O`` is reported as 0, so ``O`` is 0, 50, 54, 58 or 62 (Header parsing, Punt port).
   * - entropy ``H[15:14]`` in the same descriptor registers (decap, group table, walker, ``m_word``)
     - 28
     - no load
     - only ``H[13:0]`` reaches a copy, in the UDP source port 0xC000 OR ``H[13:0]`` (Egress)
   * - destination bits 9:8: ``a_dest``, ``b_dest``, ``r_dest``, ``d_dest``, ``s_user``, ``eg_tuser``
     - 9
     - bit 8 constant 0 (6), bit 9 merged into kind bit 0 (3)
     - member IDs stop at 767, local ones below ``LOCAL_VPORTS`` and remote ones from 512, so bit 8 is 0 and bit 9 is set exactly for a remote copy, whose kind is 1 (Member nodes)
   * - copy offset (``eg_tuser`` bits 43:28): ``d_offset``, ``s_user``, ``eg_tuser``
     - 26
     - bits 15:8 constant 0 (24), bit 0 merged into the byte count's bit 0 (2)
     - the offset is ``O + n`` with ``n`` at most 64 for a local copy, ``O`` for a remote copy and 0 for a release beat, so it is at most 126, and since ``O`` is even its bit 0 is that of ``n`` (Egress)
   * - remote header lengths: ``d_total_length[1:0]`` and ``d_udp_length[1:0]``
     - 2
     - merged
     - the total length ``L`` + 36 and the UDP length ``L`` + 16 differ by 20, so their two low bits are equal
   * - decap ``key_q[31:8]``
     - 24
     - merged into ``inner_header_q`` bytes 30 to 32
     - the group's first three bytes are inner bytes ``O+30`` to ``O+32``, which the inner header register holds too (Group table)
   * - punt holding register bits 4:0, 7 and 15:12
     - 10
     - constant
     - the beat count is always 17, the reason is 1 or 2, and exception codes stop at 10 (Punt port)
   * - walker ``hop_due_q``
     - 8
     - no load
     - it feeds only the hop assertions, which synthesis leaves out

The same rules make seven more flops redundant that synthesis had kept because it could not see the rule. These are ``d_offset[7]`` and bit 35 of ``s_user`` and ``eg_tuser`` (the offset stops at 126), ``d_dest[9]`` and bit 25 of ``s_user`` and ``eg_tuser`` (destination bit 9 is kind bit 0), and one of the two punt reason bits, which were always complements.

Changes
-------

The RTL change is c30c60e. Every architecture name, port and latency stays as it was.

- The frame descriptor carries ``O[3:1]`` as a 3-bit offset code, and ``inner_offset()`` in ``mcr_pkg`` rebuilds ``O`` from it. It also carries ``H[13:0]`` only. ``FRAME_INFO_W`` goes from 72 to 66 bits.
- The copy builder's destination registers keep the member ID's bits 7:0 (the vport or template index). ``d_offset`` keeps bits 6:1, and ``d_udp_length`` keeps bits 15:2.
- The skid and egress registers hold 45 bits of copy fields instead of the 57-bit ``eg_tuser``. ``copy_user()`` forms the port from them, with destination bit 9 from kind bit 0, offset bit 0 from the byte count, and zeros in destination bit 8 and offset bits 15:7. ``eg_tuser[26]`` and ``eg_tuser[25]`` now come from one flop, and ``eg_tuser[35]`` is now driven by a constant like bits 43:36.
- Decap's key register keeps the VNI and the group's last byte, and ``lk_key`` takes the first three group bytes from ``inner_header_q``. Both registers load on the same gated clock, so the key is unchanged in every cycle.
- Decap sends the punt unit 49 bits of descriptor fields (exception flag, code bits 3:0, TUSER, offset code and length) instead of the 64-bit descriptor. The punt unit holds them in ``hold_desc_q`` and forms beat 0 when the message moves to the output register.
- Each invalid-member group count is a register of its own generate block, ``g_group[g].count_q``.

Two things were left on purpose. ``hop_due_q`` stays for the hop assertions. ``eg_tkeep`` bits 0 to 33 always hold the same value, since a local copy has ``n`` of at least 34 (the frame length is at least ``O`` + 34), a remote copy 50 and a release beat 0. They stay one flop per pin, because the plan has every output with a 400 ps budget come straight from a flop, and one flop would drive 34 pins spread along the egress edge. Synthesis does not merge them either, as each has its own comparison.

Results
-------

The ``rtl`` check reads the layout named in ``[files]``. No layout of this RTL exists yet, so we ran it on the floorplan database ``2_1_floorplan.odb``, which holds the synthesized netlist before scan, linked in as ``build/mcr/6_final.odb``. On 855924d this reproduced final 6's result. It had three more RTL registers without a partner than final 6, which are the address skid's ``b_dest`` and ``b_offset`` bits.

.. code-block:: text

   855924d  OPEN  rtl  5 of 6 items passed, 364 s
            fail registers: 73 of 14306 registers' next states differ from the RTL: u_copy_builder.group_q[0],
                 u_copy_builder.c_offset[4], u_copy_builder.d_dest[9], u_copy_builder.d_offset[1], ...
            note: 136 registers of the RTL have no partner: u_copy_builder.group_q[13][4], ...

   c30c60e  pass registers 14269 of 14276 registers' next states proved equal to the RTL
            pass outputs 737 of 737 outputs proved equal to the RTL
            pass random 0 differences from the RTL in 64 random runs of 20000 cycles
            note: not a full proof: 7 of 45646 compare points rest on 20000 random cycles
                  (u_copy_builder.ev_invalid_members[1], ...)
            fail pending/*: nothing fails under the pending row mcr:rtl: remove the row

The seven points that rest on random runs are ``ev_invalid_members[7:1]``. They are not unmatched: each has its partner. The register is the 8-bit sum of the fourteen group counts and one more bit, and synthesis rebuilds that adder tree (Kogge-Stone carry map, ABC's delay mapping) into a form that the check's SAT sweep, at 3,000 conflicts, leaves undecided. The 64 random runs of 20,000 cycles found no difference.

.. list-table::
   :header-rows: 1

   * - figure
     - 855924d
     - c30c60e
   * - RTL register bits (Yosys, after ``proc`` and ``flatten``)
     - 14,328
     - 14,216
   * - RTL register bits without a flop in 1_synth.v
     - 183
     - 8 (``hop_due_q``)
   * - flops in 1_synth.v
     - 14,283
     - 14,276
   * - instances in 1_synth.v (standard cells and 15 macros)
     - 51,310
     - 51,190
   * - standard-cell area after synthesis
     - 7,581.0 um2
     - 7,565.1 um2
   * - ``rtl`` on the synthesized netlist
     - 73 registers differ, 136 RTL registers without a partner
     - all registers matched, 14,269 proved and 7 on random runs
   * - bench
     - 16 of 16
     - 16 of 16, figures unchanged (copy rate 100%, first copy 16 cycles, hop 3, ingress interval 2)
   * - coverage, lines and branches
     - 100%, 99.754% (997694a)
     - 100% (1,003 of 1,003), 99.756% (409 of 410)
   * - mutants, all and control
     - 28 of 30, 18 of 20 (997694a)
     - 29 of 30, 18 of 20

The mutants' three survivors are old ones (runs, Bench, mutants and coverage), so the bench needed no new check. To see that the bench reads the new code, we planted five faults in a scratch copy: destination bit 9 held at 0, the punt descriptor's offset taken from the code without ``inner_offset()``, the UDP length's low bits held at 0, two key bytes swapped, and the offset's bit 0 held at 0. The bench failed on each of them. The four-state run passes, and its run without reset fails as it must.

Runs
----

- ``make synth`` and ``make build/mcr/2_1_floorplan.odb`` on 855924d and on c30c60e.
- ``signoff run signoff/mcr.toml --only rtl -j 1 --out build/so_rtl`` on each, with the floorplan database linked in as above.
- ``signoff run signoff/mcr.toml --only lock,design,bench,mutants,coverage -j 2 --out build/so_bench`` and ``make four-state`` on c30c60e.
- ``signoff run signoff/mcr.toml --only structure -j 1 --out build/so_structure`` on c30c60e, on the same linked database.

The structure check fails there, as expected. Beside the scan ports, which only the layout connects, it lists ``eg_tuser[35]`` as a constant output that signoff/mcr.toml does not yet allow:

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 39 s
         fail constant_output: 17 constant outputs not listed under [[allow]] what = "constant_output":
              eg_tuser[35], scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 12 more

Not run: gatesim, equiv, crossings and timing on this RTL. They need the flow through the final database, which the next full pass will give. Until then, ``mcr:rtl`` in signoff/pending still describes final 6. On a layout of this RTL the check should find nothing under it.
