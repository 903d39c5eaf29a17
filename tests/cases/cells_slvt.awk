# Wrong on purpose: every third LVT cell becomes its SLVT twin, which has the same footprint
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $3 ~ /_ASAP7_75t_L$/ && ++count % 3 == 0 { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") }
{ print }
