# ---------------------------------------------------------------------------
# pause_table.tsv : release 1.4 connections on the spare-cell base
# ---------------------------------------------------------------------------
#
# One row for each pin whose net changes: instance, pin, and the net that it
# joins. Pins not listed keep their nets, so the inputs of a used spare that
# stay on its own group's tie cells are part of its function. Nets that begin
# pause_ are new. The other names are the base's synthesized nets, which hold
# only for the base's routed DEF of run spare_4, whose SHA-256 sum the stage
# checks first.
#
# Signals of the base used here:
#   _39945_   CTRL write select (write, word 0, pstrb[0]), _39943_ its inverse
#   _11177_   bus_wdata[1]
#   net3141   core reset rst
#   _10554_   inverse of word bits 0, 1 and 4 to 9 all low
#   _11922_   word bit 2 or 3 high
#   _11940_   register read (no write, no reset, no store finish, mapped)
#   _11978_   inverse of the read-data register's bit 1 input in release 1.3
#   _00503_ to _00510_   SATURATED flags 0 to 7, inverted (flop QN)
#   _12370_, _12377_   SATURATED flags 1 and 3
#   _00601_ to _00608_   SCHEDULE bits 0 to 7, inverted (flop QN)
#   _11937_   SCHEDULE bit 0
#   spare_analysis_*_flop*_scan_q   pause_clamped inverted (QN of a copy)

# ---------------------------------------------------------------------------
# pause_clamped register: four copies, one in each group used
# ---------------------------------------------------------------------------

# A copy in each group keeps the pause term of the effective schedule local.
# Copy analysis_32_flop0 feeds the register's own hold term and the read
# path; the next state is buffered to the copies of the other groups.

# D = !rst & (select ? bus_wdata[1] : pause_clamped)
spare_analysis_32_inv0	A	spare_analysis_32_flop0_scan_q
spare_analysis_32_inv0	Y	pause_clamped_32
spare_analysis_32_aoi	A1	_39945_
spare_analysis_32_aoi	A2	_11177_
spare_analysis_32_aoi	B1	_39943_
spare_analysis_32_aoi	B2	pause_clamped_32
spare_analysis_32_aoi	Y	pause_next_n
spare_analysis_32_nor1	A	pause_next_n
spare_analysis_32_nor1	B	net3141
spare_analysis_32_nor1	Y	pause_next
spare_analysis_32_flop0	D	pause_next
spare_analysis_32_buf0	A	pause_next
spare_analysis_32_buf0	Y	pause_next_west
spare_analysis_31_flop1	D	pause_next_west
spare_analysis_25_flop0	D	pause_next_west
spare_analysis_32_buf1	A	pause_next
spare_analysis_32_buf1	Y	pause_next_south
spare_analysis_26_flop0	D	pause_next_south

# ---------------------------------------------------------------------------
# CTRL read: bit 1 of the read-data register's input
# ---------------------------------------------------------------------------

# The read-data register's D pin leaves the inverter _42746_ for an OAI22
# that adds the term; the inverter is left without a load.
spare_analysis_32_nor0	A	_10554_
spare_analysis_32_nor0	B	_11922_
spare_analysis_32_nor0	Y	pause_word_ctrl
spare_analysis_32_nand0	A	_11940_
spare_analysis_32_nand0	B	pause_word_ctrl
spare_analysis_32_nand0	Y	pause_read_ctrl_n
spare_analysis_32_oai	A1	pause_read_ctrl_n
spare_analysis_32_oai	A2	spare_analysis_32_flop0_scan_q
spare_analysis_32_oai	B1	_11978_
spare_analysis_32_oai	Y	pause_rdata_1
u_regs.rdata_q[1]$_DFF_P_	D	pause_rdata_1

# ---------------------------------------------------------------------------
# Effective schedule, one lane a block
# ---------------------------------------------------------------------------

# Each SCHEDULE flop keeps its read path and scan link; its loads in the
# capture unit move to the gated net of the same polarity.

# Lane 0 (analysis_31): OAI22 from SCHEDULE bit 0, and an inverter for the
# capture loads of the read path's inverter _42704_
spare_analysis_31_oai	A1	_00503_
spare_analysis_31_oai	A2	spare_analysis_31_flop1_scan_q
spare_analysis_31_oai	B1	_11937_
spare_analysis_31_oai	Y	pause_schedule_n_0
spare_analysis_31_inv0	A	pause_schedule_n_0
spare_analysis_31_inv0	Y	pause_schedule_0
_41165_	C	pause_schedule_n_0
_43229_	B3	pause_schedule_n_0
_43235_	A1	pause_schedule_0
_43240_	A	pause_schedule_0

# Lane 1 (analysis_31): AOI22 and a NAND2 as inverter
spare_analysis_31_inv1	A	spare_analysis_31_flop1_scan_q
spare_analysis_31_inv1	Y	pause_clamped_31
spare_analysis_31_aoi	A1	_12370_
spare_analysis_31_aoi	A2	pause_clamped_31
spare_analysis_31_aoi	B1	_00602_
spare_analysis_31_aoi	Y	pause_schedule_1
spare_analysis_31_nand1	A	pause_schedule_1
spare_analysis_31_nand1	Y	pause_schedule_n_1
_41165_	B	pause_schedule_n_1
_43225_	A	pause_schedule_n_1

# Lane 2 (analysis_31): two NOR2 and a NAND2 as inverter
spare_analysis_31_nor0	A	_00505_
spare_analysis_31_nor0	B	spare_analysis_31_flop1_scan_q
spare_analysis_31_nor0	Y	pause_paused_2
spare_analysis_31_nor1	A	_00603_
spare_analysis_31_nor1	B	pause_paused_2
spare_analysis_31_nor1	Y	pause_schedule_2
spare_analysis_31_nand0	A	pause_schedule_2
spare_analysis_31_nand0	Y	pause_schedule_n_2
_41165_	A	pause_schedule_n_2
_43220_	B	pause_schedule_n_2
_43226_	A1	pause_schedule_n_2
_43226_	B1	pause_schedule_n_2
_43241_	A1	pause_schedule_n_2
_43241_	A2	pause_schedule_n_2
_43241_	A3	pause_schedule_n_2

# Lane 3 (analysis_25): AOI22 and a NAND2 as inverter
spare_analysis_25_inv0	A	spare_analysis_25_flop0_scan_q
spare_analysis_25_inv0	Y	pause_clamped_25
spare_analysis_25_aoi	A1	_12377_
spare_analysis_25_aoi	A2	pause_clamped_25
spare_analysis_25_aoi	B1	_00604_
spare_analysis_25_aoi	Y	pause_schedule_3
spare_analysis_25_nand0	A	pause_schedule_3
spare_analysis_25_nand0	Y	pause_schedule_n_3
_41165_	D	pause_schedule_n_3
_43223_	A	pause_schedule_n_3
_43241_	C1	pause_schedule_n_3
_43242_	A1	pause_schedule_n_3

# Lane 4 (analysis_25): inverter and OAI22
spare_analysis_25_inv1	A	_00605_
spare_analysis_25_inv1	Y	pause_schedule_raw_4
spare_analysis_25_oai	A1	_00507_
spare_analysis_25_oai	A2	spare_analysis_25_flop0_scan_q
spare_analysis_25_oai	B1	pause_schedule_raw_4
spare_analysis_25_oai	Y	pause_schedule_n_4
_41164_	A	pause_schedule_n_4
_43226_	B3	pause_schedule_n_4
_43230_	A	pause_schedule_n_4

# Lane 5 (analysis_25): two NOR2 and a NAND2 as inverter
spare_analysis_25_nor0	A	_00508_
spare_analysis_25_nor0	B	spare_analysis_25_flop0_scan_q
spare_analysis_25_nor0	Y	pause_paused_5
spare_analysis_25_nor1	A	_00606_
spare_analysis_25_nor1	B	pause_paused_5
spare_analysis_25_nor1	Y	pause_schedule_5
spare_analysis_25_nand1	A	pause_schedule_5
spare_analysis_25_nand1	Y	pause_schedule_n_5
_41164_	D	pause_schedule_n_5
_43224_	A	pause_schedule_n_5

# Lane 6 (analysis_26): two NOR2 and a NAND2 as inverter
spare_analysis_26_nor0	A	_00509_
spare_analysis_26_nor0	B	spare_analysis_26_flop0_scan_q
spare_analysis_26_nor0	Y	pause_paused_6
spare_analysis_26_nor1	A	_00607_
spare_analysis_26_nor1	B	pause_paused_6
spare_analysis_26_nor1	Y	pause_schedule_6
spare_analysis_26_nand0	A	pause_schedule_6
spare_analysis_26_nand0	Y	pause_schedule_n_6
_41164_	C	pause_schedule_n_6
_43221_	B	pause_schedule_n_6
_43241_	B1	pause_schedule_n_6

# Lane 7 (analysis_26): inverter and OAI22
spare_analysis_26_inv1	A	_00608_
spare_analysis_26_inv1	Y	pause_schedule_raw_7
spare_analysis_26_oai	A1	_00510_
spare_analysis_26_oai	A2	spare_analysis_26_flop0_scan_q
spare_analysis_26_oai	B1	pause_schedule_raw_7
spare_analysis_26_oai	Y	pause_schedule_n_7
_41164_	B	pause_schedule_n_7
_43222_	A	pause_schedule_n_7
_43239_	A	pause_schedule_n_7
