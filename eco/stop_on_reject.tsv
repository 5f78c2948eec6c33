register	kind	clock	beside
u_apb.core_wdata_q[1]	new	pclk	u_apb.core_wdata_q
u_cdc.stop_on_reject_q	new	clk	u_cdc.ingest_enable_q
stopped_q	new	clk	u_compare.verdict_valid_q
u_ingest.u_skid.ready_q	changed	clk	-
u_cdc.rdata_q[1]	changed	clk	-
u_cdc.rdata_q[15]	changed	clk	-
