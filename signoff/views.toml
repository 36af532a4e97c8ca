# Release 1.0's hand-off views are those of its release commit. The committed views/ are release
# 1.1's, which the tap ECO's configuration holds to the views built from its layout, so this
# configuration names none.
