chennai_ofdm
============

``chennai_ofdm`` is a four-stream DAB mode I OFDM demodulator for a car and home radio SoC, built in ASAP7 for 1048.576 MHz.
Start with the specification, then read the Interface document for what the ports and registers do, and the Integration notes for the hand-off to the SoC.
Each unit's own document gives its internal design.

.. toctree::
   :maxdepth: 2
   :caption: Specification

   plan
   interface
   integration
   design_review

.. toctree::
   :maxdepth: 1
   :caption: Model and verification

   model
   verification

.. toctree::
   :maxdepth: 1
   :glob:
   :caption: Units

   units/*
