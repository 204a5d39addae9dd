s/^\(  READ_RULE *: *\)0;/\13;/
