7fa00a69bd08397f21948624fd070d1e888c07535ab46db88d3cc1e0a1f86195  gowanda_rfc.gds
3c3238592ee924cc50d7ec41d3621565bbc27a44ed20bbba7a346be29c88995f  gowanda_rfc.v
