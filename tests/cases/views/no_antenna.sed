# Deliberate bad input for the antenna check of the views: the abstract
# without its antenna values
/ANTENNA/d
