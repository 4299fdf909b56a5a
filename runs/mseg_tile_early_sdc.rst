Tile constraints, early sign-off run
====================================

``signoff run --early`` on the placed tile's DEF (``build/mseg_tile/3_2_detail_place.def``)
judged the tile's constraints in both modes. The first SDC had no driving cell on ``clk``, and
the run failed the driver item in both modes::

    fail driver/func: clk: no set_driving_cell for both edges, min and max

The tile SDC now drives every input, ``clk`` included, with ``BUFx4_ASAP7_75t_R``. The timing
views are to be written from a copy of the constraints without drivers, as the tile's arcs must
not count one.

The tile's limits give no port budgets, so with the project's tile configuration the ``sdc``
check fails on every port (input and output delay, driver and load). A scratch configuration with
one port entry (``input_ns = [-0.095, 0.6]``, ``output_ns = [0.095, 0.6]``, driver
``BUFx4_ASAP7_75t_R``, ``load_ff = 5``) passed ``lock``, ``placement`` (taps), ``constrained``,
``exceptions`` and ``sdc`` (20 of 20 items). That entry still has to go into the tile's sign-off
configuration. ``constrained`` passes only because an early run allows the 2,074 undriven SI pins.
