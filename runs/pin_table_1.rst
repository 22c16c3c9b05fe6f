Pin order table check in CI (pin_table_1)
=========================================

``make pin-table`` runs ``scripts/pin_table.py --check``, which rebuilds the
pin order table of the integration notes from ``flow/pin_order.txt`` and
fails when the document's table differs. CI runs it since c3cc62a.

On the committed files it passes::

   $ make pin-table
   python3 scripts/pin_table.py --check
   pin order table matches

On a copy of the notes whose table gives M6 for the layer of the first
``in_data`` row, where the floorplan puts M4, it fails::

   $ python3 scripts/pin_table.py --check --document /tmp/int_bad.rst
   the pin order table of /tmp/int_bad.rst differs from flow/pin_order.txt
   exit status 1

A first damaged copy, which changed the first M4 in the file, still passed,
because that M4 lies in the table of pin sides above the pin order table,
which the check does not read.
