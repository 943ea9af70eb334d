# gbs_top functional constraints with the read-data group emptied; the crossing
# report must refuse a group that matches no flop
source constraints/gbs_top_func.sdc
set read_fields {}
