# Spare cells of dwu_q256_eco. The clusters stand on a grid of columns and
# rows over the core, and every site of the rows must lie within the
# distance (um) of a cluster's centre.
grid     7 5
distance 20.0

# Cells of one cluster, as kind, master and count. Instances are named
# spare_<cluster>_<kind><n>, the flop spare_flop_<cluster>. The AO22 and
# an inverter stand in for a 2:1 multiplexer, which the kit lacks. Gates
# and ties are RVT, because a spare only leaks until a fix uses it, and
# the flop is LVT like every other flop.
cell tielo  TIELOx1_ASAP7_75t_R      1
cell tiehi  TIEHIx1_ASAP7_75t_R      1
cell inv    INVx1_ASAP7_75t_R        2
cell inv    INVx2_ASAP7_75t_R        1
cell buf    BUFx2_ASAP7_75t_R        1
cell buf    BUFx4_ASAP7_75t_R        1
cell nand   NAND2x1_ASAP7_75t_R      1
cell nor    NOR2x1_ASAP7_75t_R       1
cell aoi    AOI21x1_ASAP7_75t_R      1
cell oai    OAI21x1_ASAP7_75t_R      1
cell ao     AO22x1_ASAP7_75t_R       1
cell flop   DFFASRHQNx1_ASAP7_75t_L  1

# Inputs tied high; every other input is tied low. The flop is held in
# reset with its clock low.
high flop SETN
