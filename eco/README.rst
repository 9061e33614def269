.. ----------------------------------------------------------------------------
.. README.rst    Revision 1 sources as patches
.. ----------------------------------------------------------------------------

###########################
Revision 1 Patches
###########################

Revision 1 (release 1.2) is a functional change made after tape-out of
release 1.1, in metal only. The RTL and testbench of release 1.1 stay as
they are in rtl/ and tb/, so that ``make`` rebuilds release 1.1's
databases, and revision 1 is kept here as patches that ``make metal-src``
applies to copies under build/metal.

===============  ==============================================================
File             Content
===============  ==============================================================
rtl.patch        The ingress keeps the slot's encrypt flag in the sector record
                 and flags encrypt metadata with 8-byte metadata at the
                 descriptor, and IDCODE reads 32'h1005_F001
tb.patch         The testbench's expected error flag and IDCODE, and the
                 ``revision`` test, which the ``config`` run also runs
design.json      The design file of revision 1 for sign-off: the patched
                 copies and the twelve bench runs
===============  ==============================================================

The change itself is made on the spare cells by flow/metal_eco.tcl
(``make metal``) and signed off with signoff/oeiras_xsf_metal.toml. Its
record is runs/r15_metal.rst.
