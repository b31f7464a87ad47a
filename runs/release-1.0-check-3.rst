release-1.0-check-3: the seven-channel ECO after the derivative's route options
===============================================================================

Commit ``e75eece`` changed the second stepping's ECO script
(``eco/eco.tcl``) that the seven-channel block shares with the derivative:
two route options, read from the environment, which ``eco/eco.mk`` sets for
``CHANNELS=8`` alone (run ch8-eco-03). With both unset, the seven-channel
ECO runs release 1.0's commands, and its route never reached the changed
clean-up. The ECO was run again to show it.

``make eco`` (4 threads) in the working checkout, on the seven-channel
final database of release 1.0 (``6_final.odb`` SHA-256 ``b434d43b...``,
rebuilt in release-1.0-check-2), twice:

.. code-block:: text

   script of 16:41 (the two options, no guide rewrite)   76 min
   script of commit e75eece                               78 min

Both gave, by ``scripts/db_checksums.py``:

.. code-block:: text

   0afdd644b2c96eb1c5ac267414a4e7b34165267ae71c84065d57237d970dd1cf  6_final.odb
   587c0928d352457de86ddcd8efbc8812854fbe4b7f7507a47359bb8cdf2437f5  6_final.def
   364fefbdd7827fa1aa869369a7d01c112ae3059f626dc7f81f4b26ab559e56e5  6_final.gds (199 date records zeroed)

These are release 1.0's ECO checksums (its record). The ECO's report had
the same rounds as release 1.0's: 405 and 48 cells, 857 and 97 nets, 0.96%
of the base with the antenna diodes, hold buffers 0.91%.

Commit ``27c2c80`` added a title option to ``scripts/pin_table.tcl`` (set
for the derivative alone); ``make pin-table`` on the same database wrote a
table equal to ``doc/pin_order.rst``.
