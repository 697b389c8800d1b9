# Deliberate fault for the utilization check: the rows of the northern half
# dropped, which halves the core.
$1 == "ROW" && $5 >= 57000 { next }
{ print }
