# Small spare cell edit for the path check's own test
eco_new_net {eco_fix_01}
eco_connect {spare_g03_nand2_0} A {u_front.ready_seen}
eco_connect {spare_g03_nand2_0} B {u_front.status_read}
eco_connect {spare_g03_nand2_0} Y {eco_fix_01}
eco_connect {spare_g03_inverter_1} A {eco_fix_01}
eco_connect {spare_g03_inverter_1} Y {u_front.flag_clear}
