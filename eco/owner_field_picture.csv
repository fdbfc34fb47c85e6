# Spare cells of the owner-field change by use, and its new nets. The nets of
# release 1.1 that were routed again are added from the routing stage.
kind,name,class
instance,spare_03_invx2_0,port registers and hold delay
instance,spare_03_invx2_1,port registers and hold delay
instance,spare_03_nand2x1_0,port registers and hold delay
instance,spare_03_nand2x1_1,port registers and hold delay
instance,spare_04_xor2x1_0,port registers and hold delay
instance,spare_04_sdfhx1_0,port registers and hold delay
instance,spare_05_invx2_0,port registers and hold delay
instance,spare_05_invx2_1,port registers and hold delay
instance,spare_05_xor2x1_0,port registers and hold delay
instance,spare_05_nand2x1_0,port registers and hold delay
instance,spare_05_nand2x1_1,port registers and hold delay
instance,spare_04_nor2x1_1,port registers and hold delay
instance,spare_04_nand2x1_1,port registers and hold delay
instance,spare_04_aoi21x1_0,port registers and hold delay
instance,spare_04_oai21x1_0,port registers and hold delay
instance,spare_04_sdfhx1_1,port registers and hold delay
instance,spare_04_invx2_0,port registers and hold delay
instance,spare_04_nand2x1_0,entry mark
instance,spare_04_nor2x1_0,entry mark
instance,spare_04_ao22x1_0,entry mark
instance,spare_09_invx2_0,entry mark
instance,spare_09_nor2x1_1,entry mark
instance,spare_09_nor2x1_0,queue head
instance,spare_35_nand2x1_0,REVISION register
instance,spare_35_nand2x1_1,REVISION register
instance,spare_35_nor2x1_0,REVISION register
instance,spare_35_invx2_0,REVISION register
instance,spare_35_nor2x1_1,REVISION register
instance,spare_19_nand2x1_0,REVISION register
instance,spare_19_nor2x1_0,REVISION register
instance,spare_35_ao22x1_0,REVISION register
instance,spare_35_oai21x1_0,REVISION register
instance,spare_19_oai21x1_0,REVISION register
net,eco_*,new net
