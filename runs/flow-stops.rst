flow-stops: the flow's own stops on bad input
=============================================

The flow through placement stops on a name in the constraints that matches nothing, an unconstrained
endpoint, an illegal macro and a supply pin off its net. Each stop was run once with a deliberate fault on
the databases of place-3, in a session outside the repository, and each ended the session with exit code 1:

- ``set_false_path -from [get_ports no_such_port]`` added to the functional constraints:
  ``[ERROR FLW-0010] constraints: [WARNING STA-0366] port 'no_such_port' not found.``
- the scan-stage database, whose scan inputs are not stitched yet:
  ``[ERROR FLW-0011] check_setup: Warning: There are 8815 unconstrained endpoints.``
- ``u_smp0`` moved onto ``u_smp1`` and fixed again:
  ``[ERROR FLW-0015] macros u_smp1\/u_ram and u_smp0\/u_ram overlap``
- ``u_smp0`` moved and left unfixed: ``[ERROR FLW-0012] macro u_smp0\/u_ram is not fixed``
- one cell's VDD pin disconnected: ``[ERROR FLW-0016] _18098_/VDD is not on VDD``

``check_placement`` alone passed the overlapping macros, and ``check_power_grid`` alone passed the
disconnected pin, since the pin still touches the rail; hence the flow's own macro and supply checks
(place-4 on). These faults are not kept as make targets.
