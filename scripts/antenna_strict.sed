# Turns the kit's antenna deck into the strict one: a diode counts only where
# it joins the gate's net below the metal that is measured, so a driver that
# only a higher metal reaches no longer protects the gate. The script_dir line
# is set by make.
s/area(d) > 0.16 ? 1 : 0/0/
s/{ var =>/{ "d" => diode, var =>/
s/area(#{var})/area(d) > 0.16 ? 0 : &/
