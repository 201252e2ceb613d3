# PLAIN TIMING FOR THE VIEWS
# A layout built with the sign-off aim keeps it in its database, and its factors on late data would go
# into every arc of the timing views. The top and sign-off add their own, so the views are written
# without it.
set_signoff_aim -off
