Top global route congestion
===========================

The first global routes of the top, on views of the partition after its tree, did not converge. Each ran 20 of the
router's extra iterations with ``-allow_congestion`` so that the congestion report could be read.

Sample input buffers
--------------------

The trial placed with soft blockages over the channels, the corridor and the 2.16 um margin below the partitions::

    M2              390403        226924           58.13%            21 /  0 / 31061
    M3              497529        192045           38.60%             0 / 40 / 45508
    Total          2098000        684168           32.61%            35 / 59 / 83553

Most of the overflow lay over ``u_ch2`` and ``u_ch3``, in cells of no capacity, on nets such as
``ch3_smp_data[173]``. ``buffer_ports`` puts an input buffer on every sample port, and the global placer then pushed
those buffers out of the soft-blocked margin into the spine and the channels, so the sample wires ran back across
the partitions.

With the margin's blockage removed, the overflow fell to 6,752, but spine flops then spread into the margin under the
near partitions (``u_spine.g_input[1].u_input.input_data_q[59]`` at x = 261 um, under ``u_ch1``) and their wires and
the far partitions' repeaters crossed the partitions again (31,572, of which 23,210 in cells of no capacity).

Fix
---

The margin keeps its soft blockage, and ``flow/openroad/repair_design.tcl`` places each ``ch*_smp_*`` input buffer
in the first row straight above its port, legalizes, and fixes it before timing-driven placement::

    PORT BUFFERS 772 fixed below their partition pins

The figures of the top after this fix are in the top run record.
