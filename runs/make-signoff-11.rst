Make signoff 11: the current RTL on a new machine, from an empty build
=====================================================================

Run make-signoff-11 is ``make signoff`` on a new clean clone of commit
93ba542 with an empty build folder, on a new machine of the same kind
(15 cores, 48 GiB), at low CPU priority. The machine of run
make-signoff-10 and its build folders were gone, so every stage of both
levels runs from the committed files. The top's RTL is that of commit
ea47356, and the flat-timing round has the ``unhold`` step of commit
6277a37, which run make-signoff-10 did not reach the route of.

The partition
-------------

Stage times (``runtimes.txt``), seconds::

   synthesis 111, floorplan 26, grid 53, placement 380, clock tree 178,
   global route 133, detailed route 1,126
