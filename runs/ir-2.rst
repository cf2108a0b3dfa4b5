==============================================
Run ir-2: static drop of release 2.1
==============================================

The sign-off command's IR check ran alone on the layout of run route-9 as its
route stage stood at commit 51ef190, in the release clone's build::

    signoff run signoff/kohala_lzd.toml --only ir -j 2 --out build/signoff/ir

It passed, static, with ideal supplies over the 19 M9 pin shapes of each
rail. The command's report gave::

    drop/VDD  1.8789 % (at most 3), 13.2 mV at clock_offset_3627704 (91.638, 160.11)
    drop/VSS  1.9436 % (at most 3), 13.6 mV at clock_offset_3927707 (91.638, 160.38)

=====  ===============  ===============  ===============
Rail   Release 1.0/1.1  Release 2.0      Release 2.1
=====  ===============  ===============  ===============
VDD    1.63%            1.94%            1.88%
VSS    2.23%            2.90%            1.94%
=====  ===============  ===============  ===============

Both peaks lie at the macro clock offset buffers in the middle of the north
band. The VDD share stays above the 1.63% stated to the chip for releases 1.0
and 1.1, so the integration notes (section 8) and the release notes state the
new share. The cause of the rise on VDD and the fall on VSS since release 2.0
was not looked into. The last route stage, which added four hold cells, was
not measured again.
