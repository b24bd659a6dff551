fea52356d19d5c238e09067a1392fb6a4588e486c9f356cb4d935ae463e93115  release 1.0 final.def
