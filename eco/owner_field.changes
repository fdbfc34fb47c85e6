# ============================================================================
# owner_field.changes : spare-cell rewiring of the owner-field change
# ============================================================================

# Each line is 'connect INSTANCE PIN NET'. The pin leaves its net of release
# 1.1 and joins NET, which is made where it does not exist. Nets named eco_*
# are new, the others are those of release 1.1.

# ----------------------------------------------------------------------------
# Capture port registers, island spare_04
# ----------------------------------------------------------------------------

# Both flops take their bit through a chain of spare gates, which is their
# hold delay (specification 18.4). Each port meets an inverter first, since
# sign-off asks for a buffer at every port and the spares hold no BUF cell.
# A gate with its inputs joined serves as an inverter, and the XOR2, whose B
# input stays on the tie net, as a buffer.

# owner_q[0] in its flop, whose only output is inverted. Four inversions of
# island spare_03 and the XOR2 of spare_04.
connect spare_03_invx2_0   A   cap_data[4]
connect spare_03_invx2_0   Y   eco_cap_owner0_b1
connect spare_03_invx2_1   A   eco_cap_owner0_b1
connect spare_03_invx2_1   Y   eco_cap_owner0_b2
connect spare_03_nand2x1_0 A   eco_cap_owner0_b2
connect spare_03_nand2x1_0 B   eco_cap_owner0_b2
connect spare_03_nand2x1_0 Y   eco_cap_owner0_d1
connect spare_03_nand2x1_1 A   eco_cap_owner0_d1
connect spare_03_nand2x1_1 B   eco_cap_owner0_d1
connect spare_03_nand2x1_1 Y   eco_cap_owner0_d2
connect spare_04_xor2x1_0  A   eco_cap_owner0_d2
connect spare_04_xor2x1_0  Y   eco_cap_owner0
connect spare_04_sdfhx1_0  D   eco_cap_owner0
connect spare_04_sdfhx1_0  QN  eco_owner_own_n

# owner_q[1] in its flop. Two inversions, the XOR2 and two more inversions
# of island spare_05, then four inversions of spare_04, and one more
# inverter on the output.
connect spare_05_invx2_0   A   cap_data[5]
connect spare_05_invx2_0   Y   eco_cap_owner1_b1
connect spare_05_invx2_1   A   eco_cap_owner1_b1
connect spare_05_invx2_1   Y   eco_cap_owner1_b2
connect spare_05_xor2x1_0  A   eco_cap_owner1_b2
connect spare_05_xor2x1_0  Y   eco_cap_owner1_d0
connect spare_05_nand2x1_0 A   eco_cap_owner1_d0
connect spare_05_nand2x1_0 B   eco_cap_owner1_d0
connect spare_05_nand2x1_0 Y   eco_cap_owner1_e1
connect spare_05_nand2x1_1 A   eco_cap_owner1_e1
connect spare_05_nand2x1_1 B   eco_cap_owner1_e1
connect spare_05_nand2x1_1 Y   eco_cap_owner1_e2
connect spare_04_nor2x1_1  A   eco_cap_owner1_e2
connect spare_04_nor2x1_1  B   eco_cap_owner1_e2
connect spare_04_nor2x1_1  Y   eco_cap_owner1_d1
connect spare_04_nand2x1_1 A   eco_cap_owner1_d1
connect spare_04_nand2x1_1 B   eco_cap_owner1_d1
connect spare_04_nand2x1_1 Y   eco_cap_owner1_d2
connect spare_04_aoi21x1_0 A1  eco_cap_owner1_d2
connect spare_04_aoi21x1_0 A2  eco_cap_owner1_d2
connect spare_04_aoi21x1_0 B   eco_cap_owner1_d2
connect spare_04_aoi21x1_0 Y   eco_cap_owner1_d3
connect spare_04_oai21x1_0 A1  eco_cap_owner1_d3
connect spare_04_oai21x1_0 A2  eco_cap_owner1_d3
connect spare_04_oai21x1_0 B   eco_cap_owner1_d3
connect spare_04_oai21x1_0 Y   eco_cap_owner1
connect spare_04_sdfhx1_1  D   eco_cap_owner1
connect spare_04_sdfhx1_1  QN  eco_owner_taken_n
connect spare_04_invx2_0   A   eco_owner_taken_n
connect spare_04_invx2_0   Y   eco_owner_taken

# ----------------------------------------------------------------------------
# Entry mark, island spare_04
# ----------------------------------------------------------------------------

# A retire with no owner named takes the failover state as in release 1.1.
# _021849_ and _021851_ are beat_q[0] and beat_q[2], net6541 is the inverse
# of fo_active_next.
connect spare_04_nand2x1_0 A   _021849_
connect spare_04_nand2x1_0 B   _021851_
connect spare_04_nand2x1_0 Y   eco_beat_retire_n
connect spare_04_nor2x1_0  A   eco_beat_retire_n
connect spare_04_nor2x1_0  B   net6541
connect spare_04_nor2x1_0  Y   eco_retire_in_failover

# mark_in = owner_q[1] | (!owner_q[0] & retire taken in failover)
connect spare_04_ao22x1_0  A1  eco_owner_own_n
connect spare_04_ao22x1_0  A2  eco_retire_in_failover
connect spare_04_ao22x1_0  B1  eco_owner_taken
connect spare_04_ao22x1_0  B2  eco_owner_taken
connect spare_04_ao22x1_0  Y   eco_mark_in

# The mark flops of entries 0 to 2 take mark_in where they took
# fo_active_next (net8607). Entry 3 took fo_active_next & !reset (_046720_),
# which also feeds fo_active, so it gets its own AND of mark_in and the
# reset's inverse (net668 is high in reset), in island spare_09.
connect _083801_           B2  eco_mark_in
connect _083805_           B2  eco_mark_in
connect _083809_           B2  eco_mark_in
connect spare_09_invx2_0   A   eco_mark_in
connect spare_09_invx2_0   Y   eco_mark_in_n
connect spare_09_nor2x1_1  A   eco_mark_in_n
connect spare_09_nor2x1_1  B   net668
connect spare_09_nor2x1_1  Y   eco_mark_in_run
connect _083812_           B2  eco_mark_in_run

# ----------------------------------------------------------------------------
# Head of the capture queue, island spare_09
# ----------------------------------------------------------------------------

# The head mux _054652_ gave !taken_over from !is_retire (net6456). It now
# takes !(is_retire | !fo_active), from is_retire (_017578_) and the inverse
# of fo_active (net671).
connect spare_09_nor2x1_0  A   _017578_
connect spare_09_nor2x1_0  B   net671
connect spare_09_nor2x1_0  Y   eco_head_other
connect _054652_           A1  eco_head_other
connect _054652_           B1  eco_head_other
connect _054652_           C1  eco_head_other

# ----------------------------------------------------------------------------
# REVISION register at address 0x08, islands spare_35 and spare_19
# ----------------------------------------------------------------------------

# Address decode from the inverted outputs of the address flops
# (_003276_ to _003280_ are !address[0] to !address[4]), address[7:5] == 0
# (_017632_) and the core reset (net6871, high in reset).
connect spare_35_nand2x1_0 A   _003277_
connect spare_35_nand2x1_0 B   _003276_
connect spare_35_nand2x1_0 Y   eco_rev_bits10
connect spare_35_nand2x1_1 A   _003278_
connect spare_35_nand2x1_1 B   _003280_
connect spare_35_nand2x1_1 Y   eco_rev_bits42
connect spare_35_nor2x1_0  A   eco_rev_bits10
connect spare_35_nor2x1_0  B   eco_rev_bits42
connect spare_35_nor2x1_0  Y   eco_rev_low
connect spare_35_invx2_0   A   eco_rev_low
connect spare_35_invx2_0   Y   eco_rev_low_n
connect spare_35_nor2x1_1  A   _003279_
connect spare_35_nor2x1_1  B   net6871
connect spare_35_nor2x1_1  Y   eco_rev_bit3
connect spare_19_nand2x1_0 A   eco_rev_bit3
connect spare_19_nand2x1_0 B   _017632_
connect spare_19_nand2x1_0 Y   eco_rev_high_n
connect spare_19_nor2x1_0  A   eco_rev_low_n
connect spare_19_nor2x1_0  B   eco_rev_high_n
connect spare_19_nor2x1_0  Y   eco_rev_select

# Status good for a read of REVISION: the reply's bit 1 NOR (_059640_) takes
# reset or that read in place of reset alone (net8447). _011367_ is !write.
connect spare_35_ao22x1_0  A1  eco_rev_select
connect spare_35_ao22x1_0  A2  _011367_
connect spare_35_ao22x1_0  B1  net8447
connect spare_35_ao22x1_0  B2  net8447
connect spare_35_ao22x1_0  Y   eco_rev_status
connect _059640_           A   eco_rev_status

# Read data bits 1 and 8 of 0x0102. Each OAI21 takes the inverted read term
# of its bit (_022617_, _022693_) and drives the reply flop in place of its
# inverter.
connect spare_35_oai21x1_0 A1  eco_rev_low_n
connect spare_35_oai21x1_0 A2  eco_rev_high_n
connect spare_35_oai21x1_0 B   _022617_
connect spare_35_oai21x1_0 Y   eco_rev_data1
connect u_regs.u_core.reply_data[1]$_SDFF_PP0_ D eco_rev_data1
connect spare_19_oai21x1_0 A1  eco_rev_low_n
connect spare_19_oai21x1_0 A2  eco_rev_high_n
connect spare_19_oai21x1_0 B   _022693_
connect spare_19_oai21x1_0 Y   eco_rev_data8
connect u_regs.u_core.reply_data[8]$_SDFF_PP0_ D eco_rev_data8
