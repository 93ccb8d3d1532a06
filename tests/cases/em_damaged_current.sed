# A bad case for the electromigration check: one line of a current file of
# sign-off's drop run damaged, its current no longer a number
1000s/,[^,]*$/,1.2e-0x5/
