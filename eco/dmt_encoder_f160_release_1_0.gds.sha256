eb1abfdfe2ac2a903aae7d6b45b79edf8bc49bf4b80e793b1f35042207472173  6_final.gds
