6ba75c6aa3154de39ac189c8478918807c85ba20fc1946898b6baab6d31142b2  gowanda_rfc.gds
