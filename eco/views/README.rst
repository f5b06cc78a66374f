..
   ==============================================================
   README.rst
   Release 1.2 views of the burst synchronizer macro
   ==============================================================

=============================
Zonda-BSY Release 1.2 Views
=============================

These files are generated and are the views handed over for release
1.2. ``make eco-own-checks`` writes them into ``build/eco/views/`` from
the ECO layout (``flow/handoff.mk`` on ``build/eco/pnr/7_eco.odb``), and
the release copies them here unchanged. The ECO's sign-off run compares
each one with the view that it rebuilds. The release 1.1 views stay in
``views/``, because the two sets differ beyond that comparison's
tolerance: the ECO's new wires couple to the ring inputs, which moves
the setup of ``ring_in_valid`` at FF by 6 ps and the capacitance of
``ring_in_data[1]``. The abstract has the same outline, pins and
obstructions as 1.1, with its supply pins written first.

==============================  ==============================================
File                            Content
==============================  ==============================================
``zonda_bsy.lef``               Abstract: outline, pins, obstructions
``zonda_bsy_SS.lib``            Timing model, functional mode, SS
``zonda_bsy_TT.lib``            Timing model, functional mode, TT
``zonda_bsy_FF.lib``            Timing model, functional mode, FF
``zonda_bsy_shift_SS.lib``      Timing model, shift mode, SS
``zonda_bsy_shift_TT.lib``      Timing model, shift mode, TT
``zonda_bsy_shift_FF.lib``      Timing model, shift mode, FF
==============================  ==============================================

The GDS, the netlists, the SPEF and the constraints as read on the
layout are not committed. ``make eco-own-checks`` rebuilds them.
