cba25aa3d71cf2535d9dd2966e430d9162ee144b38bf55b221e97aa277481cf4  6_final.gds
