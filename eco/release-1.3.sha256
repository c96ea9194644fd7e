30d4d896d35ed613e227e734dec222461797dfb2bd854f454c72395941eee5bb  gowanda_rfc.gds
d267b343285d326bde23fb071dc79bcfbd6d634ef18c27ae98584f39880cc2f1  gowanda_rfc.v
