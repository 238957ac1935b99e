First synthesis and the vport count
===================================

The first full synthesis of the RTL (``make synth``, LVT at SS, 893 ps) ran with ``LOCAL_VPORTS`` = 64, the planned value.

.. code-block:: text

   instances                82409
   standard cells           82394
   flops                    17284
   macros                   15
   standard cell area um2   11152.6

The planned size was about 50,000 cell instances. The vport table and its per-vport logic in the copy builder scale with ``LOCAL_VPORTS``, so we synthesized again at the lowest accepted value, 32, with nothing else changed:

.. code-block:: text

   instances                54390
   standard cells           54375
   flops                    14100
   macros                   15
   standard cell area um2   7792.8

.. list-table::
   :header-rows: 1

   * - ``LOCAL_VPORTS``
     - instances
     - flops
     - cell area (um2)
   * - 64
     - 82,409
     - 17,284
     - 11,152.6
   * - 32
     - 54,390
     - 14,100
     - 7,792.8

32 is the value in range nearest 50,000, so the top now sets ``LOCAL_VPORTS`` = 32. It still misses the estimate by 9%, and the plan's planned size is corrected to about 55,000 instances.

Two things make the count higher than the estimate. Every flop of the scan library (``SDFHx1``) and of the synthesis map (``DFFHQNx1``) has only an inverted output, so most flops come with an inverter. ABC also leaves about 6,600 ``BUFx2`` cells after mapping for delay, and placement removes and re-buffers these. Neither is function that could be cut.
