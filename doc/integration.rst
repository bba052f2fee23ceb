Gwadar-SWDP integration
=======================

The block is handed to chip integration as one flat macro, ``gwadar_swdp``. Every view comes from one routed database and one extraction. ``make handoff`` writes them to ``build/handoff``, and the views that an integrator reads as text are committed in ``handoff/`` with a manifest. The manifest names the run, the database with its checksum and the extraction, and gives a checksum for each view, so ``sha256sum -c MANIFEST`` in either folder checks the views that are present.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - layout
     - ``gwadar_swdp.gds``
     - no
   * - abstract
     - ``gwadar_swdp.lef``
     - yes
   * - timing models at SS and FF, for maximum and minimum delays
     - ``gwadar_swdp_SS.lib``, ``gwadar_swdp_SS_early.lib``, ``gwadar_swdp_FF.lib``, ``gwadar_swdp_FF_early.lib``
     - yes
   * - netlist without supply pins, taps, fill or decaps
     - ``gwadar_swdp.v``
     - no
   * - parasitics, one file for both corners
     - ``gwadar_swdp.spef``
     - no
   * - constraints of the ``func`` and ``shift`` modes
     - ``gwadar_swdp_func.sdc``, ``gwadar_swdp_shift.sdc``
     - yes
   * - clock trunk report
     - ``gwadar_swdp_trunk.txt``
     - yes
   * - checksums
     - ``MANIFEST``
     - yes

The constraints are our mode constraints read back and written as plain SDC. Each input and output delay keeps the reference register that sign-off's SDC procedures chose by routed clock arrival, so any timer reads the file without those procedures.

The trunk report gives the arrival at each regional gate, insertion and skew of every domain with its SRAM clock pins, every SRAM clock pin with its domain, the port registers and the launch skew of each Gray bus, at SS and FF, each figure beside its target with its verdict.

How the views agree
-------------------

Sign-off extracts its own parasitics, and it compares the committed views with the ones just built before the parasitics of its run exist. The views therefore come from an extraction of their own (``flow/handoff_spef.tcl``), which uses the kit's one set of rules and sets every cut layer's resistance as sign-off does, V9 included. Its SPEF equals sign-off's apart from the date line.

- ``make signoff`` builds the views from the final database first, then starts the sign-off run. The ``rebuilt`` check requires the committed LEF, SDC and trunk report to equal the built ones, and the Liberty figures to agree within 1%.
- After the run, ``make handoff-spef-check`` requires sign-off's SS and FF parasitics to equal the views' SPEF, the date line aside. ``make handoff-spef-check-bad`` shows it failing on a copy with one net's capacitance changed.
- A run that changes the layout changes the views, and ``rebuilt`` then fails until ``make handoff-commit HANDOFF_RUN=...`` has copied the new text views into ``handoff/`` and they are committed.

On the database of run F2 (``make signoff`` on commit b0422db), the extraction was equal to sign-off's. ``signoff run --only rebuilt`` passed on the views of this database, and failed in all six entries with the LEF, models and SDCs of run F1 and a trunk report with one figure changed.

Timing model
------------

Each corner has two models: ``gwadar_swdp_SS.lib`` and ``gwadar_swdp_FF.lib`` for maximum delays, and ``gwadar_swdp_SS_early.lib`` and ``gwadar_swdp_FF_early.lib`` for minimum delays (for example ``read_liberty -corner slow -max`` and ``-min``). The two models of a corner differ only in their clock-to-output tables.

The models start from ``write_timing_model``, in a session with one corner loaded and the functional constraints without ``set_driving_cell``, because ``write_timing_model`` counts an input's driving cell into every arc from it, the clock ports' too. It sets the derates and the output loads aside while it works. Its setup and hold arcs are kept. Its clock-to-output tables are not, for two reasons:

- Each table is indexed by the load beyond the port, but every entry has the output driver's delay into the port's own wire subtracted, so a driver far from its pin comes out early. ``rx1_ready`` is driven through about 9 fF of wire, and its late clock-to-output read 325.6 ps in the model against 355.6 ps in flat timing at SS and 10 fF on run F3.
- The table holds the late arrival only, which is up to 35 ps later than the early one at the same corner (``tx1_valid``, F3, SS). Read as a minimum delay, it would hide hold misses at the top.

The clock-to-output tables are therefore measured on the flat design (``flow/handoff_outputs.tcl``): at each load of the table's axis, 1.44 to 92.16 fF, in a session of its own, the late and the early arrival from the clock's ideal edge, without derates or uncertainty. A session of its own is needed because the timer keeps a port's reduced parasitics from the first load it timed when ``set_load`` changes later. ``scripts/model_tables.py`` writes the measured values into the late and the early model. The output slew tables are the driver's own, as ``write_timing_model`` builds them, and are not checked.

``make model-check`` holds each model to flat timing of the same database, extraction and corner. For every port of each group it compares the setup and hold of inputs, and the clock-to-output of outputs that the model stands for (late or early), at the constraints' load of 10 fF, which lies between two points of the tables. The derates and the clock uncertainty are left out, as they are in the model. The limit is 2 ps. ``make model-check-bad`` shows the check failing on the late SS model with the setup of ``tx2_ready`` moved by 5 ps, and on the late SS model read as the early one.

On F3's database, all 96 group figures passed: setup and hold within 0.01 ps, and clock-to-output within 0.30 ps at SS and 0.29 ps at FF (``tx1_data[94]``), the error of the tables' interpolation between 5.76 and 11.52 fF. The clock-to-output measured this way is only as good as the timer's delay calculation on the extracted port nets, and no model was read by a second timer.

With the derates of our constraints, flat timing lies up to 34.3 ps (setup) and 25.3 ps (hold) from the model's input figures at SS, and 21.3 ps and 15.1 ps at FF (F3). The models carry no derate, so the top must keep that margin.
