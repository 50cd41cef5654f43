Release 1.2 ECO
===============

Release 1.2 was made as a functional ECO of release 1.1's routed top. The
patches in this folder changed a copy of release 1.1's RTL, model and bench,
and the scripts placed and routed the new logic on release 1.1's final
database. They run at commit 0116ae3, where the Makefile includes
``eco/eco.mk`` and the ECO's sign-off configuration and design file stand in
``signoff/`` and ``designs/``. Since then the patches are part of the RTL,
model and bench themselves, the top is laid out anew, and nothing in this
folder is built or run by the Makefile or CI. The run records *Release 1.2
ECO* and *Release 1.2* describe the ECO and its results.
