crossings-1: the lane FIFO synchroniser entry narrowed to the read pointer's top bit
=====================================================================================

``signoff run signoff/churr_demod.toml --only crossings -D build=build/base -D stage=5_place`` on commit
9266b4d, on a placed database built from the design and flow of release 1.2 (``make place BUILD=build/base
THREADS=8``). The crossing check needs only a netlist, so no new layout was made for it.

The first synchroniser entry named ``u_sample_store.g_lane[*].rd_ptr``, which sign-off reads as every bit of
the bus. Only the top bit crosses: synthesis keeps one register for ``rd_ptr[3]`` and the Gray pointer's top
bit, and ``rd_ptr[2:0]`` stay in the dclk domain. The entry now names ``rd_ptr[3]`` alone. The ECO stage reads
the same configuration file, so no other entry repeats it.

The check passes with the narrowed entry::

    PASS  crossings    11 of 11 items passed, 58 s

Its crossing list shows the two top bits taken by the narrowed entry, each into its lane's first
synchroniser stage, and no binary bit of the read pointer leaving the dclk domain::

    func  u_sample_store.g_lane[0].rd_ptr[3]  dclk  u_rx_lane0.g_rd_sync[3].u_sync.stage  rxclk0  synchroniser
    func  u_sample_store.g_lane[1].rd_ptr[3]  dclk  u_rx_lane1.g_rd_sync[3].u_sync.stage  rxclk1  synchroniser

The binary bits appear in the list only as destinations of the lane FIFO entries, under the qualified entry
``u_rx_lane0.entry_word`` and its lane 1 twin. The shift mode was not searched, since it only shifts scan
chains. The check runs again with the next full sign-off.
