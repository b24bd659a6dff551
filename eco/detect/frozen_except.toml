# Written by flow/eco.mk from the list of cells that the ECO stage removed
[frozen]
except = ["_23487_","_23485_","_23486_","_23484_","_23483_","_23482_","_23481_","_23479_","_23480_","_23478_","_23474_","_23477_","_23472_","_23471_","_23470_","_23467_","_23463_","_23466_","_23457_","_23454_","_23453_","_23451_","_23456_","_23450_","_23449_","_23447_","_23516_","_23515_","_23514_","_23513_","_23445_","_23444_","_23443_","_23442_","_23438_","_23437_","_23441_","_23440_","_23511_","_23510_","_23509_","_23508_","_23507_","_23506_","_23505_","_23504_","_23502_","_23501_","_23500_","_23499_","_23498_","_23497_","_23496_","_23495_","rebuffer13698","rebuffer3848","_23494_","_23492_","_23493_","_23491_","_23488_","rebuffer3723","_23490_","hold15329","_23436_","_23435_","_23434_","_23423_","_23429_","rebuffer3726"]
