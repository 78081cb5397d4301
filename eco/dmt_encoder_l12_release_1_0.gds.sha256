e172b85d9e3deae67bb02d248d2e8185fddf35712f46dcc75bdcae00ecca3243  6_final.gds
