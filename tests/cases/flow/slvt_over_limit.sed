s/^set slvt_share_limit .*/set slvt_share_limit 0.05/
