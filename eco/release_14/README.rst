Byte-swap edit lists of releases 1.3 and 1.4
============================================

The two lists here are the byte-swap ECO's edits of the layouts of releases
1.3 and 1.4, which share their layouts: 77 edits on the 900 MHz base
(route-13, route-14, route-15) and 85 edits on the 1 GHz base (route-1g-12,
route-1g-13, route-1g-14). ``eco/make_edits.py`` wrote them from those bases'
routed DEFs, and they are copied unchanged from commit 2c70775, the commit of
release 1.4. The bases of release 1.5 were laid out again and take the lists
in ``eco/`` instead, so nothing in the build or in continuous integration
reads these.

To make them again, check out commit 2c70775, where ``make eco-layout`` and
``make GRADE=1ghz eco-layout`` check each list against its base and make the
edits with ``flow/eco_bswap.tcl``.
