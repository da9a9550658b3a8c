# Generated with sha256sum on release 1.3's final.odb, final.def and final.v (build of run signoff_09_nak); read by scripts/base_check.py
# final.gds is left out, since its header holds the time that it was written
1a79a50cc884ecc91794e0766dba28910cc2e226d4b7d17c5a7d247bdfe69cc7  final.odb
66b4160be8e12657334e447dab788b2fe3e06fda9021ad46f6aca31255fe5127  final.def
150e21ea4bcb31539a1cc3f8accd6df4fbc2ed3e9bdcc31217fcc0d3938280ab  final.v
