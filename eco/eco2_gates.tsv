# kind	name	cell	near_um	pins
gate	write_select	NOR2x1	42.0,91.0	A=u_dcs_config/_473_ B=u_dcs_config/_011_ Y=eco2_write_select
gate	clear_bits	NAND2x1	39.0,86.6	A=u_dcs_config/_152_ B=u_dcs_config/_151_ Y=eco2_clear_bits
gate	overflow_clear	NAND2x1	45.0,91.0	A=eco2_write_select B=eco2_clear_bits Y=eco2_overflow_clear_n0
gate	repeat_1	BUFx4	84.0,91.0	A=eco2_overflow_clear_n0 Y=eco2_overflow_clear_n1
gate	repeat_2	BUFx4	164.0,91.0	A=eco2_overflow_clear_n1 Y=eco2_overflow_clear_n2
gate	repeat_3	BUFx4	220.0,91.0	A=eco2_overflow_clear_n2 Y=eco2_overflow_clear_n3
gate	repeat_4	BUFx4	270.0,91.0	A=eco2_overflow_clear_n3 Y=eco2_overflow_clear_n4
gate	repeat_5	BUFx4	308.0,91.0	A=eco2_overflow_clear_n4 Y=eco2_overflow_clear_n5
load	u_status/_521_	AO21x1	-	A2=eco2_overflow_clear_n5
load	u_status/_519_	AO21x1	-	A2=eco2_overflow_clear_n5
load	u_status/_517_	AO21x1	-	A2=eco2_overflow_clear_n5
load	u_status/_826_	AO21x1	-	A2=eco2_overflow_clear_n5
