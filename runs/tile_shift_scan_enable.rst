Tile shift mode: scan enable held or free
=========================================

Run: ``signoff run signoff/bce_tile.toml --only timing,crossings,structure`` on the routed tile of
``tile_backend.rst`` (``build/bce_tile/6_final``), then ``--only slack,electrical,exceptions`` on
the same database after the change, both on 4 cores.

Cause
-----

The first shift constraints left ``scan_en_in`` free, with a 300 ps budget on it and on
``scan_en_out``, so that the feedthrough would be timed in shift. The port then drives the scan
enables of the link registers directly, and with a minimum input delay of 0 ps against the mean
clock arrival it changes before the later registers of the tree have seen their edge::

  fail hold/shift/SS: -0.026655 ns (at least 0), scan_en_in to u_links.tex_data[6]$_DFF_P_/SE;
       17 of 23736 endpoints miss, by 0.3613 ns in all

    0.1584    input external delay
    0.1686 v  u_links.tex_data[6]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
    0.1792 ^  u_links.tex_data[6]$_DFF_P_/CLK
    0.1952    data required time
   -0.0267    slack (VIOLATED)

The electrical check failed on the same port (``port_buffers: 1 ports meet logic with no buffer
or pad between: scan_en_in``), because the flow buffers no input that the functional mode holds
constant. The flow repairs hold in the functional mode only, where the port is held at 0.

Fix
---

The tile's shift constraints now hold ``scan_en_in`` at 1, as the top holds ``scan_en``, and the
feedthrough's budgets are gone from the configuration (commit 6f092bd). No layout change was
needed.

========================= ======================== ==================
Figure                    ``scan_en_in`` free      held at 1
========================= ======================== ==================
Hold slack, shift, SS     -26.7 ps (17 endpoints)  +19.6 ps
Hold slack, shift, TT     -23.5 ps                 +9.4 ps
Hold slack, shift, FF     -19.0 ps                 +3.5 ps
Setup slack, func, SS     +31.3 ps                 +31.3 ps
``port_buffers``          fail                     pass
========================= ======================== ==================

Not checked
-----------

With the port held in both modes, the one-buffer feedthrough from ``scan_en_in`` to
``scan_en_out`` is constant everywhere and no mode times it. The first run also failed
``exceptions`` on three lines of the shift constraints, because the file was rewritten while
the run read it; the second run, and the early runs before and after, passed that check.
