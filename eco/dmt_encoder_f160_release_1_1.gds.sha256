218ac261cbdf1b21b4c6c8454d82d2a56ed64fa308afcde654947e76ac6fcc19  6_final.gds
