# A working register renamed as a spare and bypassed in its chain by a buffer, its clock left on the tree
s/u_issue\.younger\\\[100\\\]\$_DFF_P_/spare_younger_100/g
/^    - spare_younger_100 SDFH/{
p
s/spare_younger_100 SDFH[^ ]*/scan_bypass BUFx2_ASAP7_75t_L/
}
s/( spare_younger_100 SI )/( scan_bypass A )/
s/( spare_younger_100 QN )/( scan_bypass Y )/
