.. ----------------------------------------------------------------------------
.. README.rst    Revision 1 testbench patch
.. ----------------------------------------------------------------------------

###########################
Revision 1 Testbench Patch
###########################

The testbench of releases 1.0 and 1.1 in tb/ is kept as it was, and
revision 1's changes to it are kept here as tb.patch, which ``make
bench-src`` applies to a copy under build/bench_src. Both are locked. The
RTL in rtl/ is revision 1 itself: the ingress keeps the slot's encrypt flag
in the sector record and flags encrypt metadata with 8-byte metadata at the
descriptor, and IDCODE reads 32'h1005_F001.

===============  ==============================================================
File             Content
===============  ==============================================================
tb.patch         The testbench's expected error flag and IDCODE, and the
                 ``revision`` test, which the ``config`` run also runs
===============  ==============================================================

Releases 1.0 to 1.3 are rebuilt from their own commits, where revision 1's
RTL was still a patch on release 1.1's (see the README).
