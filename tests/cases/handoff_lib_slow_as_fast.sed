# Label a copy of the slow Liberty as the fast one, as a session with both corners loaded can
s/^library (bivalve_roc_slow) {$/library (bivalve_roc_fast) {/
s/^  nom_temperature : 125\.0;$/  nom_temperature : -40.0;/
s/^  nom_voltage : 1\.08;$/  nom_voltage : 1.32;/
