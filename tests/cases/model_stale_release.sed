s/^\(  FIX_STALE_RELEASE *: *\)true;/\1false;/
