c62e18b55235d5289057de9085d51d7ec1f051aac1abfba7d31d855f4ee6a542  gowanda_rfc.gds
0824092d1df46b9f807b987d0920334ab791d164e0368e6281d2fb19ff52a264  gowanda_rfc.v
