Port buffers after the clock tree
=================================

Detailed placement puts a buffer on every port, and sign-off wants a buffer at
each port that switches. A walk over the ports of the final layout of run
macro-bufx8 found four that had none::

    deq_grant INPUT deq_grant _45540_/A(NAND2x1_ASAP7_75t_L) _45536_/A1(AO21x1_ASAP7_75t_L) ... hold13181/A(BUFx4_ASAP7_75t_R)
    pclk INPUT pclk clkbuf_leaf_0_pclk/A(BUFx12_ASAP7_75t_SL) clkbuf_leaf_1_pclk/A(BUFx12_ASAP7_75t_SL) clkbuf_leaf_2_pclk/A(BUFx12_ASAP7_75t_SL)
    scan_en INPUT scan_en rebuffer7275/A(INVx4_ASAP7_75t_R) ...$_DFFE_PP_/SE(SDFHx1_ASAP7_75t_R) ...
    tck INPUT tck clkbuf_1_0__f_tck/A(BUFx8_ASAP7_75t_SL) clkbuf_1_1__f_tck/A(BUFx8_ASAP7_75t_SL)

The buffers of ``deq_grant``, ``scan_en`` and ``enq_desc[58]`` were already
gone in ``detail_place.v``, where setup repair removed them. In the final
layout a hold buffer happened to stand in for the last one. The small trees of
``pclk`` and ``tck`` hang their first level on the port itself.

The clock tree stage now gives each such port one buffer again (BUFx4 for
data, BUFx12 for a clock) and marks every port net as not to be touched, so
that the later repairs keep them. Run port-buffers is run macro-bufx8 with
that change.

==================================  ===============  ===============
Figure (routed, extracted)          macro-bufx8      port-buffers
==================================  ===============  ===============
Ports without a single buffer       4                0
Setup WNS, slow                     +56.0 ps         +42.5 ps
Hold WNS, fast                      +9.9 ps          +8.8 ps
Worst clock pin slew, typical       52.2 ps          51.4 ps
Edges over adjusted capacity        99               91
Router markers                      5                5
Design area                         19,007 um2       19,019 um2
==================================  ===============  ===============

The 18 inputs that nothing reads (``apb_paddr[1:0]`` and
``apb_pwdata[31:16]``) have no load and get no buffer.
