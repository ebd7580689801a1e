# Written by 'make power_sources' from the taps of the grid stage (build/flow/pdn/pdn.txt).
[power]
sources.VDD_CORE = [["TopMetal1", 464.44, 515.09], ["TopMetal1", 966.04, 515.09], ["TopMetal1", 1467.64, 515.09], ["TopMetal1", 464.44, 1545.26], ["TopMetal1", 966.04, 1545.26], ["TopMetal1", 1467.64, 1545.26]]
sources.VDD_LINK = [["TopMetal1", 79.48, 515.09], ["TopMetal1", 170.68, 515.09], ["TopMetal1", 79.48, 1545.26], ["TopMetal1", 170.68, 1545.26]]
sources.VSS = [["TopMetal1", 147.88, 515.09], ["TopMetal1", 578.44, 515.09], ["TopMetal1", 1308.04, 515.09], ["TopMetal1", 147.88, 1545.26], ["TopMetal1", 578.44, 1545.26], ["TopMetal1", 1308.04, 1545.26]]
