6ba75c6aa3154de39ac189c8478918807c85ba20fc1946898b6baab6d31142b2  gowanda_rfc.gds
45b4930a20b434b79ca437588683f2068e9d51b11b99371e9ea3eba2c1689215  gowanda_rfc.v
