Runs
====

Each run that decided something has a record beside this table. Slack is
the worst setup slack at the slow corner, in ps. Synthesis times with an
ideal clock and does not time hold. Area is standard-cell area in um2,
without the slice's eight SRAMs (1,834.6 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Synthesis, port latency from the source
     - ``wbf_slice``
     - synthesis
     - -59.0
     - -4,695.5
     - not timed
     - 
     - 
     - 2,517.5
     - ``synth-port-latency.rst``
   * - Synthesis, port latency from the source
     - ``wbf_ctrl``
     - synthesis
     - -130.3
     - -922.8
     - not timed
     - 
     - 
     - 2,323.3
     - ``synth-port-latency.rst``
   * - Synthesis, D = 3
     - ``wbf_slice``
     - synthesis
     - +10.5
     - 0
     - not timed
     - 
     - 
     - 2,543.6
     - ``synth-queue-depth.rst``
   * - Synthesis, D = 3
     - ``wbf_ctrl``
     - synthesis
     - +21.4
     - 0
     - not timed
     - 
     - 
     - 2,358.0
     - ``synth-queue-depth.rst``
   * - Synthesis, D = 3
     - ``wbf``
     - synthesis
     - +364.5
     - 0
     - not timed
     - 
     - 
     - 4.5
     - ``synth-queue-depth.rst``
   * - Synthesis, D = 4
     - ``wbf_slice``
     - synthesis
     - +15.2
     - 0
     - not timed
     - 
     - 
     - 3,080.7
     - ``synth-queue-depth.rst``
   * - Synthesis, D = 4
     - ``wbf_ctrl``
     - synthesis
     - +6.0
     - 0
     - not timed
     - 
     - 
     - 3,122.8
     - ``synth-queue-depth.rst``
   * - Synthesis, D = 4
     - ``wbf``
     - synthesis
     - +364.5
     - 0
     - not timed
     - 
     - 
     - 4.5
     - ``synth-queue-depth.rst``

Overflow and DRC counts come with global and detailed routing, which no
run of this table reached.
